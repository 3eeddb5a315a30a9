#!/usr/bin/env python3
# Scan chain with one flop bypassed

# Connects the SI of the flop after the bypassed one to the net that feeds the
# bypassed flop, so that the chain is one flop short and inverts the other way.
# scripts/scan_shift_sim.py must fail that chain and pass the others.

import argparse
import re
import sys


def chain_members(listing, chain):
    members = []
    current = None
    with open(listing) as stream:
        for line in stream:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = int(header.group(1))
            elif current == chain and line.strip():
                members.append(line.strip().replace("\\", ""))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    members = chain_members(args.listing, args.chain)
    if len(members) <= args.position + 1:
        sys.exit(f"break_scan_chain: chain {args.chain} has {len(members)} flops")
    with open(args.netlist) as stream:
        text = stream.read()

    # Find the SI connection of an instance by its escaped name
    def si_match(name):
        pattern = re.escape("\\" + name + " ") + r"\s*\((.*?)\);"
        instance = re.search(pattern, text, re.S)
        if not instance:
            sys.exit(f"break_scan_chain: no instance {name} in {args.netlist}")
        si = re.search(r"\.SI\(([^)]*)\)", instance.group(1))
        if not si:
            sys.exit(f"break_scan_chain: {name} has no SI connection")
        return instance.start(1) + si.start(1), instance.start(1) + si.end(1), si.group(1)

    bypassed = members[args.position]
    after = members[args.position + 1]
    source = si_match(bypassed)[2]
    start, end, old = si_match(after)
    text = text[:start] + source + text[end:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"break_scan_chain: chain {args.chain}, {after} now takes {source} instead of {old}, bypassing {bypassed}")


if __name__ == "__main__":
    main()
