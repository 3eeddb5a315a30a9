#!/usr/bin/env python3
# SPEF of another rrb_port build

# Renumbers the nets that repair and routing named netN, as a SPEF extracted
# from an earlier build of the partition would have them. flat_timing.tcl must
# fail the instance that reads it, on the reader's warnings and on the nets
# left unannotated.

import argparse
import re

NAME = re.compile(r"^(\*\d+ )net(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--offset", type=int, default=100000)
    args = parser.parse_args()

    renamed = 0
    in_name_map = False
    with open(args.spef) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_name_map = False
            elif in_name_map:
                match = NAME.match(line.rstrip("\n"))
                if match:
                    line = f"{match.group(1)}net{int(match.group(2)) + args.offset}\n"
                    renamed += 1
            output.write(line)

    if renamed == 0:
        raise SystemExit(f"spef_other_build: no netN in the name map of {args.spef}")
    print(f"spef_other_build: renumbered {renamed} nets into {args.output}")


if __name__ == "__main__":
    main()
