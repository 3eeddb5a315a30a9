#!/usr/bin/env python3
"""Pin list and pin order tables of a level from its final DEF."""

import argparse
import csv
import math
import os
import re
import shlex
import sys

LEVELS = ("rrb_port", "etrog_rrb")

# Orientation of a pin placement as a map of shape coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# A pin may stand this far inside the outline and still count as on an edge
EDGE_TOLERANCE_UM = 1.0


class DefError(Exception):
    pass


# Sections of a DEF, each closed by END and its name
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}


def read_sections(path):
    """Return the statements outside sections, the statements of PINS and
    BLOCKAGES, and the pin count that PINS declares."""
    header, kept = [], {"PINS": [], "BLOCKAGES": []}
    declared = None
    current, statement = None, []
    with open(path) as stream:
        for line in stream:
            if current is not None and current not in kept:
                if line.split()[:2] == ["END", current]:
                    current = None
                continue
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0].startswith("#"):
                continue
            if current is None and words[0] in SECTIONS:
                current = words[0]
                if current == "PINS":
                    declared = int(words[1])
                continue
            if current is not None and words[:2] == ["END", current]:
                current = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                (header if current is None else kept[current]).append(statement[:-1])
                statement = []
    return header, kept, declared


def points(words):
    """Read the '( x y )' groups at the start of words, where '*' repeats the
    previous coordinate; return them and the number of words used."""
    found, index = [], 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"cannot read point {' '.join(words[index:index + 4])}")
        x, y = words[index + 1], words[index + 2]
        x = found[-1][0] if x == "*" else int(x)
        y = found[-1][1] if y == "*" else int(y)
        found.append((x, y))
        index += 4
    return found, index


def die_outline(header, blockages):
    """Counter-clockwise die outline, with a corner notch cut out of a
    rectangular DIEAREA where a placement blockage fills that corner."""
    statement = next((words for words in header if words[0] == "DIEAREA"), None)
    if statement is None:
        raise DefError("no DIEAREA")
    outline, _ = points(statement[1:])
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(outline) < 4:
        raise DefError(f"DIEAREA has {len(outline)} points")
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(outline, outline[1:] + outline[:1]))
    if area < 0:
        outline.reverse()

    notches = []
    if len(outline) == 4:
        xs = sorted({x for x, _ in outline})
        ys = sorted({y for _, y in outline})
        for words in blockages:
            if words[:2] != ["-", "PLACEMENT"] or "SOFT" in words or "PARTIAL" in words:
                continue
            rect, _ = points(words[words.index("RECT") + 1:])
            box = (min(p[0] for p in rect), min(p[1] for p in rect),
                   max(p[0] for p in rect), max(p[1] for p in rect))
            if box[0] <= xs[0] and box[2] >= xs[-1] or box[1] <= ys[0] and box[3] >= ys[-1]:
                continue
            for position, corner in enumerate(outline):
                inside_x = box[0] if corner[0] == xs[-1] and box[2] >= xs[-1] else \
                    box[2] if corner[0] == xs[0] and box[0] <= xs[0] else None
                inside_y = box[1] if corner[1] == ys[-1] and box[3] >= ys[-1] else \
                    box[3] if corner[1] == ys[0] and box[1] <= ys[0] else None
                if inside_x is None or inside_y is None:
                    continue
                previous = outline[position - 1]
                if previous[0] == corner[0]:
                    cut = [(corner[0], inside_y), (inside_x, inside_y), (inside_x, corner[1])]
                else:
                    cut = [(inside_x, corner[1]), (inside_x, inside_y), (corner[0], inside_y)]
                notches.append((corner, cut))
        for corner, cut in notches:
            position = outline.index(corner)
            outline[position:position + 1] = cut
    return outline, len(notches)


def name_edges(outline):
    """Name each edge by the side of the die that it faces: left, right, top
    or bottom on the bounding box, and notch_<side> for an edge inside it,
    named by the side of the notch that it forms."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for start, end in zip(outline, outline[1:] + outline[:1]):
        if start[1] == end[1]:
            facing = "bottom" if end[0] > start[0] else "top"
            on_box = start[1] == (min(ys) if facing == "bottom" else max(ys))
        elif start[0] == end[0]:
            facing = "right" if end[1] > start[1] else "left"
            on_box = start[0] == (max(xs) if facing == "right" else min(xs))
        else:
            raise DefError(f"die outline edge {start} to {end} is not rectilinear")
        opposite = {"bottom": "top", "top": "bottom", "left": "right", "right": "left"}[facing]
        edges.append({"name": facing if on_box else f"notch_{opposite}",
                      "start": start, "end": end,
                      "horizontal": start[1] == end[1]})

    # Number repeated names along the outline
    for edge in edges:
        same = [other for other in edges if other["name"] == edge["name"]]
        if len(same) > 1:
            for number, other in enumerate(same, 1):
                other["name"] = f"{other['name']}_{number}"
    return edges


def read_pins(statements):
    """Return each pin with its net, direction, use and ports; a port is a
    list of shapes (layer, box) and a placement (x, y, orientation)."""
    pins = []
    for words in statements:
        if words[0] != "-":
            raise DefError(f"cannot read pin statement {' '.join(words[:6])}")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                index += 1
                continue
            keyword = words[index + 1]
            index += 2
            if keyword == "DIRECTION":
                pin["direction"] = words[index]
            elif keyword == "USE":
                pin["use"] = words[index]
            elif keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
                if keyword == "PORT":
                    continue
            if keyword in ("LAYER", "POLYGON"):
                layer = words[index]
                start = index + 1
                while start < len(words) and words[start] != "(":
                    start += 2 if words[start] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                corners, used = points(words[start:])
                if len(corners) < 2:
                    raise DefError(f"pin {pin['name']}: cannot read its {layer} shape")
                box = (min(p[0] for p in corners), min(p[1] for p in corners),
                       max(p[0] for p in corners), max(p[1] for p in corners))
                port["shapes"].append((layer, box))
                index = start + used
            elif keyword in ("PLACED", "FIXED", "COVER"):
                location, used = points(words[index:])
                orientation = words[index + used] if index + used < len(words) else ""
                if len(location) != 1 or orientation not in ORIENTATIONS:
                    raise DefError(f"pin {pin['name']}: cannot read its placement")
                port["placement"] = (location[0][0], location[0][1], orientation)
                index += used + 1
        pins.append(pin)
    return pins


def place_port(pin, port):
    """Bounding box of a placed port's shapes in die coordinates, and its layers."""
    if port["placement"] is None:
        raise DefError(f"pin {pin['name']} has no placement")
    if not port["shapes"]:
        raise DefError(f"pin {pin['name']} has no shape")
    x, y, orientation = port["placement"]
    turn = ORIENTATIONS[orientation]
    corners = []
    for _, (x0, y0, x1, y1) in port["shapes"]:
        for corner in ((x0, y0), (x1, y1)):
            dx, dy = turn(*corner)
            corners.append((x + dx, y + dy))
    box = (min(c[0] for c in corners), min(c[1] for c in corners),
           max(c[0] for c in corners), max(c[1] for c in corners))
    layers = []
    for layer, _ in port["shapes"]:
        if layer not in layers:
            layers.append(layer)
    return box, " ".join(layers)


def nearest_edge(box, edges):
    """The edge nearest a pin box. At a corner the pin's long side decides,
    because a pin reaches into the die across the edge that it sits on."""
    ranked = []
    for edge in edges:
        (ex0, ey0), (ex1, ey1) = edge["start"], edge["end"]
        dx = max(0, min(ex0, ex1) - box[2], box[0] - max(ex0, ex1))
        dy = max(0, min(ey0, ey1) - box[3], box[1] - max(ey0, ey1))
        tall = box[3] - box[1] > box[2] - box[0]
        ranked.append((math.hypot(dx, dy), edge["horizontal"] != tall, edge["name"], edge))
    ranked.sort(key=lambda item: item[:3])
    return ranked[0][0], ranked[0][3]


# Interfaces of each level, each a pattern of pin names without the bus index
INTERFACES = {
    "etrog_rrb": [(f"Die port {port}", rf"dp{port}_\w+") for port in range(8)] + [
        ("Link output", r"lk_\w+"),
        ("Acknowledge", r"ak_\w+"),
        ("Clock root", r"clk"),
        ("APB", r"pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr"),
        ("Scan", r"scan_en|scan_in|scan_out"),
        ("Core reset", r"core_rst_n"),
    ],
    "rrb_port": [
        ("Die port", r"dp_\w+"),
        ("Frame bus", r"fb_\w+"),
        ("Arbiter", r"ar_\w+"),
        ("Replay", r"rp_\w+"),
        ("Configuration", r"cf_\w+"),
        ("Status", r"st_\w+"),
        ("Clock and reset", r"clk|rst_n"),
        ("Scan", r"scan_en|scan_in|scan_out"),
    ],
}

# What a reader of each level's tables must know about its frame
LEVEL_NOTES = {
    "etrog_rrb": "Positions are in the top's frame, from the lower-left corner of its bounding box.",
    "rrb_port": "Positions are in the partition's own frame (R0). The upper row places it mirrored "
                "about the x axis (MX), which moves its pins in y only, so the order along each "
                "edge is the same in all eight placements.",
}


def read_level(level, def_path):
    """Read a level's final DEF and place each signal pin on its edge;
    return the pins in order, the DEF units, the edges and the count of
    supply pins."""
    if not os.path.isfile(def_path):
        raise DefError(f"{def_path} is missing")
    print(f"pin_list: reading {def_path}", flush=True)
    header, sections, declared = read_sections(def_path)
    values = {words[0]: words[1:] for words in header if words}
    design = values.get("DESIGN", ["?"])[0]
    if design != level:
        raise DefError(f"{def_path} holds design {design}, not {level}")
    units = values.get("UNITS", [])
    if units[:2] != ["DISTANCE", "MICRONS"]:
        raise DefError("no UNITS DISTANCE MICRONS")
    per_um = int(units[2])

    # Find the outline and name its edges
    outline, notches = die_outline(header, sections["BLOCKAGES"])
    edges = name_edges(outline)
    corners = " ".join(f"({x / per_um:g}, {y / per_um:g})" for x, y in outline)
    source = f", notched by {notches} placement blockage{'s' if notches > 1 else ''}" if notches else ""
    print(f"pin_list: die outline {corners}{source}", flush=True)
    print(f"pin_list: edges {', '.join(edge['name'] for edge in edges)}", flush=True)

    # Place each signal pin on its edge
    pins = read_pins(sections["PINS"])
    supplies = [pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND")]
    rows = []
    for pin in pins:
        if pin["name"] in supplies:
            continue
        if len(pin["ports"]) != 1:
            raise DefError(f"pin {pin['name']} has {len(pin['ports'])} ports, the list takes one a pin")
        if not pin["direction"]:
            raise DefError(f"pin {pin['name']} has no direction")
        box, layers = place_port(pin, pin["ports"][0])
        distance, edge = nearest_edge(box, edges)
        if distance > EDGE_TOLERANCE_UM * per_um:
            raise DefError(f"pin {pin['name']} lies {distance / per_um:.3f} um from the nearest edge, {edge['name']}")
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        rows.append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": layers,
                     "x": x, "y": y, "edge": edge["name"], "along": x if edge["horizontal"] else y})
    if declared is None:
        raise DefError("no PINS section")
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")

    # Order the pins along each edge, left to right or bottom to top
    order = {edge["name"]: position for position, edge in enumerate(edges)}
    rows.sort(key=lambda row: (order[row["edge"]], row["along"], row["name"]))
    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
        row["index"] = counts[row["edge"]]
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"pin_list: {len(rows)} pins ({summary}), {len(supplies)} supply pins left out", flush=True)
    return rows, per_um, edges, len(supplies)


def write_csv(rows, per_um, out_path):
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "direction", "layer", "x_um", "y_um", "edge", "index"])
        for row in rows:
            writer.writerow([row["name"], row["direction"], row["layer"], f"{row['x'] / per_um:.4f}",
                             f"{row['y'] / per_um:.4f}", row["edge"], row["index"]])
    print(f"pin_list: wrote {out_path}", flush=True)


def group_interfaces(level, rows):
    """Sort the pins of a level into its interfaces, in the order of the
    interface table, each keeping the order along its edge."""
    groups = {name: [] for name, _ in INTERFACES[level]}
    for row in rows:
        base = re.sub(r"\[\d+\]$", "", row["name"])
        matches = [name for name, pattern in INTERFACES[level] if re.fullmatch(pattern, base)]
        if len(matches) != 1:
            raise DefError(f"pin {row['name']} belongs to {len(matches)} interfaces of {level}, not one")
        groups[matches[0]].append(row)
    for name, members in groups.items():
        if not members:
            raise DefError(f"interface {name} of {level} has no pin")
    return groups


def simple_table(header, lines):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def edge_extent(members, per_um):
    """Say where an interface's pins lie: edge, layer and span."""
    parts = []
    for edge in dict.fromkeys(row["edge"] for row in members):
        on_edge = [row for row in members if row["edge"] == edge]
        horizontal = on_edge[0]["along"] == on_edge[0]["x"]
        axis = "x" if horizontal else "y"
        layers = "/".join(dict.fromkeys(row["layer"] for row in on_edge))
        first = on_edge[0]["along"] / per_um
        last = on_edge[-1]["along"] / per_um
        span = f"at {axis} = {first:.3f} um" if len(on_edge) == 1 else f"from {axis} = {first:.3f} to {last:.3f} um"
        count = f"{len(on_edge)} pin{'s' if len(on_edge) > 1 else ''}"
        parts.append(f"{count} on the {edge.replace('_', ' ')} edge, {layers}, {span}")
    return "; ".join(parts)


def write_rst(levels, out_path, command):
    """Write the pin order of every interface of the levels as tables."""
    runs = " and ".join(f"run {run} (``{level}``)" for level, run, _, _, _ in levels)
    text = ["Pin orders", "==========", "",
            f"This page is generated from the final DEFs of {runs} by::", "", f"   {command}", "",
            "Rerun the command after a new pin placement rather than editing the tables.", "",
            "The pins of each level are grouped by interface, each in its order along the edge that",
            "carries it: left to right on a horizontal edge, bottom to top on a vertical one. The",
            "order column counts within the interface. The edge order counts every signal pin of",
            "that edge in the same direction, as the level's pin list (``pins.csv`` in the hand-off)",
            "does. Positions are pin centres in um, and supply pins are left out.", ""]
    for level, run, rows, per_um, edges in levels:
        groups = group_interfaces(level, rows)
        notch = [edge for edge in edges if edge["name"].startswith("notch_")]
        inner = ""
        if notch:
            places = [f"{edge['name'].replace('_', ' ')} ({'y' if edge['horizontal'] else 'x'} = "
                      f"{edge['start'][1 if edge['horizontal'] else 0] / per_um:g} um)" for edge in notch]
            inner = f" The notch's inner edges are named {' and '.join(places)}."
        text += [f"``{level}``", "-" * (len(level) + 4), "",
                 f"The level has {len(rows)} signal pins in run {run}. {LEVEL_NOTES[level]}{inner}", ""]
        overview = [[name, str(len(members)), edge_extent(members, per_um)] for name, members in groups.items()]
        text += simple_table(["Interface", "Pins", "Place"], overview) + [""]
        for name, members in groups.items():
            title = f"{name} (``{level}``)"
            text += [title, "~" * len(title), "", edge_extent(members, per_um) + ".", ""]
            lines = [[str(order), f"``{row['name']}``", row["direction"].replace("put", ""), row["layer"],
                      f"{row['x'] / per_um:.3f}", f"{row['y'] / per_um:.3f}", row["edge"].replace("_", " "),
                      str(row["index"])]
                     for order, row in enumerate(members, 1)]
            text += simple_table(["Order", "Pin", "Dir", "Layer", "x (um)", "y (um)", "Edge", "Edge order"], lines)
            text.append("")
        print(f"pin_list: {level}, {len(groups)} interfaces", flush=True)
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    print(f"pin_list: wrote {out_path}", flush=True)


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the pin list of a level as CSV, or the pin order of "
                                                 "every interface of one or more levels as reStructuredText.")
    parser.add_argument("levels", nargs="+", metavar="level", help=f"one of {', '.join(LEVELS)}")
    parser.add_argument("--def", dest="def_paths", action="append",
                        help="final DEF, once for each level in the same order (default build/LEVEL/final.def)")
    parser.add_argument("--out", help="CSV to write, for one level (default build/handoff/LEVEL/pins.csv "
                                      "unless --rst is given)")
    parser.add_argument("--rst", help="reStructuredText to write, with the pin tables of every level")
    parser.add_argument("--run", dest="runs", action="append",
                        help="run that wrote each level's DEF, named in the --rst file, once for each level")
    options = parser.parse_args(arguments)
    for level in options.levels:
        if level not in LEVELS:
            parser.error(f"level {level} is not one of {', '.join(LEVELS)}")
    if len(set(options.levels)) != len(options.levels):
        parser.error("a level is named twice")
    def_paths = options.def_paths or [f"build/{level}/final.def" for level in options.levels]
    if len(def_paths) != len(options.levels):
        parser.error(f"{len(def_paths)} --def for {len(options.levels)} levels")
    if options.rst is None and len(options.levels) != 1 or options.out and len(options.levels) != 1:
        parser.error("the CSV takes one level")
    if options.rst is not None and len(options.runs or []) != len(options.levels):
        parser.error("--rst needs one --run for each level")

    levels = []
    for position, level in enumerate(options.levels):
        rows, per_um, edges, _ = read_level(level, def_paths[position])
        if options.out or options.rst is None:
            write_csv(rows, per_um, options.out or f"build/handoff/{level}/pins.csv")
        if options.rst is not None:
            levels.append((level, options.runs[position], rows, per_um, edges))
    if options.rst is not None:
        write_rst(levels, options.rst, shlex.join(["python3", "scripts/pin_list.py"] + list(arguments)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (DefError, OSError, ValueError) as error:
        print(f"pin_list: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)
