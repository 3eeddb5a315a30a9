#!/usr/bin/env python3
"""etrog_rrb abstract over the L"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_sources  # noqa: E402


class LefError(Exception):
    pass


def say(message):
    print(f"top_lef: {message}", file=sys.stderr, flush=True)


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def split_macro(text, cell):
    """Header up to the first pin, each PIN block by name, and the OBS block."""
    lines = text.splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == f"MACRO {cell}"), None)
    if start is None:
        raise LefError(f"the abstract has no MACRO {cell}")
    header = []
    pins = []
    index = start
    while index < len(lines) and not lines[index].strip().startswith(("PIN ", "OBS")):
        header.append(lines[index])
        index += 1
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("PIN "):
            name = line.split()[1]
            block = []
            while True:
                block.append(lines[index])
                index += 1
                if index >= len(lines):
                    raise LefError(f"PIN {name} has no END")
                if lines[index - 1].strip() == f"END {name}":
                    break
            pins.append((name, block))
        elif line == "OBS":
            while index < len(lines) and lines[index].strip() != "END":
                index += 1
            index += 1
        elif line == f"END {cell}":
            break
        else:
            raise LefError(f"unexpected line in MACRO {cell}: {line}")
    if not any(line.strip().startswith("SIZE ") for line in header):
        raise LefError(f"MACRO {cell} has no SIZE")
    return lines[:start], header, pins


def obstruction_layers(text):
    """Layers of the abstract's OBS block, in its order."""
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not match:
        raise LefError("the abstract has no OBS block")
    return re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(1), re.M)


def bump_ports(units, straps, bumps, radius):
    """M9 pieces of each bump's own straps under its round pad."""
    ports = []
    for net, (x0, y0), _ in bumps:
        rects = []
        for left, low, right, high in straps[net]:
            upright = high - low > right - left
            across = (left + right) // 2 - x0 if upright else (low + high) // 2 - y0
            if abs(across) >= radius:
                continue
            chord = int(math.sqrt(radius * radius - across * across))
            if upright:
                piece = (left, max(low, y0 - chord), right, min(high, y0 + chord))
            else:
                piece = (max(left, x0 - chord), low, min(right, x0 + chord), high)
            if piece[0] < piece[2] and piece[1] < piece[3]:
                rects.append(piece)
        if not rects:
            raise LefError(f"the {net} bump at ({microns(x0, units)}, {microns(y0, units)}) um covers no {net} strap")
        ports.append((net, (x0, y0), rects))
    return ports


def main():
    parser = argparse.ArgumentParser(description="Reshape the rectangular abstract of etrog_rrb into the L.")
    parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef of the final database")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the bump array")
    parser.add_argument("--notch", required=True, nargs=4, type=int, metavar=("X1", "Y1", "X2", "Y2"),
                        help="notch in database units")
    parser.add_argument("--layers", required=True, nargs="+", help="routing and cut layers to block over the notch")
    parser.add_argument("--cell", default="etrog_rrb")
    parser.add_argument("--pad", type=float, default=20.0, help="bump pad diameter in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        abstract = Path(arguments.abstract)
        if not abstract.is_file():
            raise LefError(f"{abstract} is missing")
        text = abstract.read_text()
        preamble, header, pins = split_macro(text, arguments.cell)
        layers = obstruction_layers(text)

        # Read the die, the supply straps and the bumps
        say(f"reading {arguments.def_file}")
        units, outline, blocked, straps = bump_sources.read_def(Path(arguments.def_file))
        xs = [x for x, _ in outline]
        ys = [y for _, y in outline]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", "\n".join(header))
        if not size or (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != (width, height):
            raise LefError(f"the abstract's SIZE differs from the DEF's die of {microns(width, units)} x {microns(height, units)} um")
        pitch, bumps = bump_sources.bump_array(units, outline, blocked, straps, arguments.pad, 2.0)
        ports = bump_ports(units, straps, bumps, arguments.pad * units / 2)

        # Check the notch against the die
        left, low, right, high = arguments.notch
        if not (min(xs) < left < right == max(xs) and min(ys) < low < high == max(ys)):
            raise LefError("the notch does not reach the die's upper-right corner")
    except (LefError, bump_sources.BumpError) as error:
        say(f"FAIL {error}")
        return 1

    def box(x1, y1, x2, y2):
        return f"RECT {microns(x1, units)} {microns(y1, units)} {microns(x2, units)} {microns(y2, units)} ;"

    out = list(preamble)
    out.insert(0, f"# {arguments.cell} abstract over the L, reshaped by scripts/top_lef.py from {abstract.name}")
    out.extend(header)

    # Keep the signal pins as written from the database
    signal = [(name, block) for name, block in pins if name not in bump_sources.NETS]
    for _, block in signal:
        out.extend(block)

    # Give each supply its M9 straps under its own bumps, one port a bump
    for net in bump_sources.NETS:
        use = "POWER" if net == bump_sources.NETS[0] else "GROUND"
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for name, _, rects in ports:
            if name != net:
                continue
            out += ["    PORT", "      LAYER M9 ;"]
            out += [f"        {box(*rect)}" for rect in rects]
            out.append("    END")
        out.append(f"  END {net}")

    # Cover the L on every layer of the database's own shapes, and the notch
    # on every routing and cut layer, since the host-link PHY owns it
    notch_layers = list(arguments.layers)
    out.append("  OBS")
    for layer in layers + [name for name in notch_layers if name not in layers]:
        out.append(f"    LAYER {layer} ;")
        if layer in layers:
            out.append(f"      {box(min(xs), min(ys), max(xs), low)}")
            out.append(f"      {box(min(xs), low, left, max(ys))}")
        if layer in notch_layers:
            out.append(f"      {box(left, low, right, high)}")
    out.append("  END")
    out.append(f"END {arguments.cell}")
    out.append("END LIBRARY")
    Path(arguments.out).write_text("\n".join(out) + "\n")

    counts = {net: sum(1 for name, _, _ in ports if name == net) for net in bump_sources.NETS}
    say(f"wrote {arguments.out}: {len(signal)} signal pins, "
        + ", ".join(f"{net} at {counts[net]} bumps" for net in bump_sources.NETS)
        + f" ({pitch / units:g} um pitch), notch {microns(right - left, units)} x {microns(high - low, units)} um"
        f" blocked on {len(notch_layers)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
