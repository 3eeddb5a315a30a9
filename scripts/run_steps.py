#!/usr/bin/env python3
"""Run named check steps in order, print each outcome, and close with a count."""

import subprocess
import sys
import time


def main(arguments):
    # Read NAME=COMMAND pairs
    steps = []
    for argument in arguments:
        name, separator, command = argument.partition("=")
        if not separator or not command:
            print(f"run_steps: cannot read step '{argument}'", flush=True)
            return 2
        steps.append((name, command))

    passed, failed = [], []
    for name, command in steps:
        print(f"=== {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        outcome = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"=== {name}: {outcome} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)

    # Summarise
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not steps else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
