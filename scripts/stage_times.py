#!/usr/bin/env python3
"""Wall time of each flow stage, from the birth and last change of its log."""

import argparse
import os
import sys


def stage_times(folder):
    """Return (stage, start, seconds) for every log in folder/logs, in order."""
    logs = os.path.join(folder, "logs")
    rows = []
    for name in os.listdir(logs):
        if not name.endswith(".log"):
            continue
        path = os.path.join(logs, name)
        status = os.stat(path)
        born = birth_time(path)
        rows.append((name[:-4], born, status.st_mtime - born))
    rows.sort(key=lambda row: row[1])
    return rows


def birth_time(path):
    """Birth time from stat(1), which reads statx where Python cannot."""
    with os.popen(f"stat -c %W '{path}'") as pipe:
        text = pipe.read().strip()
    if not text.isdigit() or text == "0":
        raise SystemExit(f"stage_times: FAIL no birth time for {path} ({text or 'no output'})")
    return float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="level build folders, each with logs/")
    parser.add_argument("--threads", action="append", default=[],
                        help="FOLDER=N, the thread count that the folder's stages ran on")
    arguments = parser.parse_args()
    threads = dict(item.split("=", 1) for item in arguments.threads)

    print(f"{'folder':28} {'stage':22} {'threads':>7} {'minutes':>8}")
    for folder in arguments.folders:
        if not os.path.isdir(os.path.join(folder, "logs")):
            sys.exit(f"stage_times: FAIL no logs in {folder}")
        total = 0.0
        for stage, _, seconds in stage_times(folder):
            total += seconds
            print(f"{folder:28} {stage:22} {threads.get(folder, '?'):>7} {seconds / 60:8.1f}")
        print(f"{folder:28} {'all stages':22} {'':>7} {total / 60:8.1f}")


if __name__ == "__main__":
    main()
