#!/usr/bin/env python3
# Scan chain with one flop bypassed

# Follows one chain from its scan input through the netlist and connects the
# SI of the flop after the bypassed one to the net that feeds the bypassed
# flop, so that the chain is one flop short and inverts the other way.
# scripts/scan_shift_sim.py must fail that chain and pass the others.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Index the loads of every net and the SI connection of every scan flop
    loads = {}
    outputs = {}
    scan_inputs = {}
    for instance in INSTANCE.finditer(text):
        cell, name, body = instance.groups()
        for pin in PIN.finditer(body):
            net = pin.group(2).strip()
            if cell.startswith("SDFH") and pin.group(1) == "SI":
                scan_inputs[name] = (instance.start(3) + pin.start(2), instance.start(3) + pin.end(2), net)
            if pin.group(1) in ("QN", "Y"):
                outputs[name] = net
            else:
                loads.setdefault(net, []).append((cell, name, pin.group(1)))

    # Walk the chain through buffers and inverters
    chain = []
    pending = [f"scan_in[{args.chain}]"]
    while pending and len(chain) <= args.position + 1:
        net = pending.pop()
        for cell, name, pin in loads.get(net, []):
            if re.match(r"(BUF|HB|INV)", cell) and name in outputs:
                pending.append(outputs[name])
            elif cell.startswith("SDFH") and pin == "SI":
                chain.append(name)
                pending = [outputs[name]]
                break
    if len(chain) <= args.position + 1:
        sys.exit(f"break_scan_chain: chain {args.chain} ends after {len(chain)} flops")

    bypassed = chain[args.position]
    after = chain[args.position + 1]
    source = scan_inputs[bypassed][2]
    start, end, old = scan_inputs[after]
    text = text[:start] + source + (" " if source.startswith("\\") else "") + text[end:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"break_scan_chain: chain {args.chain}, {after.lstrip(chr(92))} now takes {source} instead of {old},"
          f" bypassing {bypassed.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
