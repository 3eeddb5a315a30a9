#!/usr/bin/env python3
"""Write a copy of a kit sequential Liberty whose clock-gate arcs have no
'when' condition.

OpenSTA passes no rising edge through an ICG cell whose ENA or SE is held at
1 by case analysis, so in the shift mode (scan_en at 1) every register behind
a clock gate is left unclocked: 4,291 of the partition's 5,168 flop clock pins in
r25. The clock-gate output arcs of ICGx*_ASAP7_75t_* carry
'when : "(ENA) + (!ENA * SE)";', and without it the arc is unconditional, as
a gate that passes its clock should be. Only those lines inside ICG cells are
removed; the script fails when it finds none, or finds the condition in a
cell that is no clock gate.

Usage: icg_liberty.py KIT_LIBERTY OUTPUT
"""
import re
import sys

CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
CELL = re.compile(r'^\s*cell \(([^)]+)\) \{')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()
    cell = None
    kept = []
    removed = {}
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        if CONDITION.match(line):
            if cell is None or not cell.startswith('ICG'):
                sys.exit(f'icg_liberty: FAIL clock-gate condition in cell {cell} of {source}')
            removed[cell] = removed.get(cell, 0) + 1
            continue
        kept.append(line)
    if not removed:
        sys.exit(f'icg_liberty: FAIL no clock-gate condition in {source}')
    with open(output, 'w') as handle:
        handle.write(f'/* Written by scripts/icg_liberty.py from {source}: the "when" condition of the clock-gate arcs removed */\n')
        handle.writelines(kept)
    print(f'icg_liberty: {output}: {sum(removed.values())} conditions removed in {len(removed)} cells')


if __name__ == '__main__':
    main()
