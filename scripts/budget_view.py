#!/usr/bin/env python3
"""Write a partition budget view: the partition's timing model with each
boundary arc made at least as pessimistic as its port budget.

--side max (the slow corner, read by the top as the corner's -max library):
  an output's rising_edge arc is raised by one shift for its rise and one for
  its fall table, so that its delay at the budget's load reaches the budget's
  latest arrival; an input's setup_rising values rise to a setup in the table.
--side min (the fast corner, read as the -min library): an output's arc is
  lowered so that its delay at the budget's load falls to the budget's
  earliest arrival; an input's hold_rising values rise to a hold in the table.
A port whose row has the kind 'none' keeps the model.
An arc that is already more pessimistic keeps the model's values. The table
comes from flow/rrb_port/budget_views.tcl. Any line or arc that this script
cannot place fails it: an arc with no budget, a budget with no arc, a table
that is not a list of numbers, or a timing group of another kind on a
boundary pin.
"""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"budget_view: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text, what):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"{what}: not a list of numbers: {text!r}")


def interpolate(index, values, load):
    """Delay at a load, linear between the table's points and beyond its ends."""
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(index)} loads and {len(values)} values")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            x0, x1 = index[low], index[low + 1]
            y0, y1 = values[low], values[low + 1]
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise AssertionError


def read_budgets(path):
    budgets = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "none":
                budgets[row["port"]] = None
                continue
            try:
                value = float(row["value_ps"])
                load = float(row["load_ff"]) if row["load_ff"] else None
            except ValueError:
                fail(f"{path}: unreadable row {row}")
            budgets[row["port"]] = (row["kind"], value, load)
    if not budgets:
        fail(f"{path}: no port budget")
    return budgets


VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')


def constraint_values(lines):
    """Rise and fall values of a setup or hold group's scalar tables."""
    found = {}
    table = None
    for line in lines:
        opening = re.match(r"^\s*(rise_constraint|fall_constraint)\(", line)
        if opening:
            table = opening.group(1)
            continue
        match = VALUES.match(line)
        if match and table:
            values = numbers(match.group(2), table)
            if len(values) != 1:
                fail(f"{table} is not a single value")
            found[table] = values[0]
            table = None
    if set(found) != {"rise_constraint", "fall_constraint"}:
        fail("a setup or hold group without its rise and fall constraints")
    return found["rise_constraint"], found["fall_constraint"]


def edit_group(lines, pin, budgets, side, used, changes, checks):
    """Edit one timing() group of a pin; lines are its text, braces included."""
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    if not kind:
        fail(f"{pin}: a timing group without timing_type")
    kind = kind.group(1)
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        return lines
    if not related or related.group(1) != "clk":
        fail(f"{pin}: a {kind} arc that is not related to clk")
    if pin not in budgets:
        fail(f"{pin}: a {kind} arc with no row in the budget table")
    if kind in ("setup_rising", "hold_rising"):
        checks.append((pin, kind.split("_")[0], *constraint_values(lines)))
    used.add(pin)
    budget = budgets[pin]
    if budget is None:
        return lines
    budget_kind, value, load = budget
    if kind == "rising_edge":
        wanted = "arc"
    elif kind == "setup_rising":
        if side == "min":
            return lines
        wanted = "setup"
    elif kind == "hold_rising":
        if side == "max":
            return lines
        wanted = "hold"
    else:
        fail(f"{pin}: a {kind} arc, which this script does not edit")
    if wanted != budget_kind:
        fail(f"{pin}: a {kind} arc against a {budget_kind} budget")

    result = list(lines)
    table = None
    index = None
    for number, line in enumerate(lines):
        opening = re.match(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|"
                           r"rise_constraint|fall_constraint)\(", line)
        if opening:
            table = opening.group(1)
            index = None
            continue
        match = INDEX.match(line)
        if match:
            index = numbers(match.group(1), f"{pin} {table} index")
            continue
        match = VALUES.match(line)
        if not match:
            continue
        if table is None:
            fail(f"{pin}: values outside a table")
        if table in ("rise_transition", "fall_transition"):
            continue
        values = numbers(match.group(2), f"{pin} {table}")
        if wanted == "arc":
            if index is None:
                fail(f"{pin}: {table} has no load index")
            at_load = interpolate(index, values, load)
            shift = value - at_load
            if (side == "max" and shift <= 0) or (side == "min" and shift >= 0):
                continue
            values = [entry + shift for entry in values]
            changes.append(f"{pin} {table}: {at_load:.1f} ps at {load:g} fF, budget {value:.1f} ps, "
                           f"shifted {shift:+.1f} ps")
        else:
            if len(values) != 1:
                fail(f"{pin}: {table} is not a single value")
            if values[0] >= value:
                continue
            changes.append(f"{pin} {table}: {values[0]:.1f} ps, budget {value:.1f} ps")
            values = [value]
        result[number] = f'{match.group(1)}values("{",".join(f"{entry:.5f}" for entry in values)}");\n'
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--model", required=True, help="the partition's timing model")
    parser.add_argument("--budgets", required=True, help="budget table of flow/rrb_port/budget_views.tcl")
    parser.add_argument("--side", required=True, choices=["max", "min"])
    parser.add_argument("--out", required=True, help="the budget view to write")
    parser.add_argument("--checks-out", help="a table of the model's setup and hold values of each input")
    arguments = parser.parse_args()

    budgets = read_budgets(arguments.budgets)
    with open(arguments.model) as handle:
        lines = handle.readlines()

    output = []
    used = set()
    changes = []
    checks = []
    pin = None
    group = None
    depth = 0
    renamed = False
    for line in lines:
        if not renamed:
            match = re.match(r"^(\s*library\s*\()(\w+)(\).*)$", line, re.S)
            if match:
                line = f"{match.group(1)}{match.group(2).replace('rrb_port_', 'rrb_port_budget_', 1)}{match.group(3)}"
                renamed = True
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                output.extend(edit_group(group, pin, budgets, arguments.side, used, changes, checks))
                group = None
            continue
        match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\(\)\s*\{", line):
            if pin is None:
                fail("a timing group before any pin")
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        output.append(line)
    if group is not None:
        fail("the model ends inside a timing group")
    if not renamed:
        fail("the model has no library group")
    unused = sorted(set(port for port, budget in budgets.items() if budget is not None) - used)
    if unused:
        fail(f"{len(unused)} budget rows match no arc of the model, such as {unused[0]}")

    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    if arguments.checks_out:
        with open(arguments.checks_out, "w") as handle:
            handle.write("pin,check,rise_ps,fall_ps\n")
            for pin, check, rise, fall in checks:
                handle.write(f"{pin},{check},{rise:.5f},{fall:.5f}\n")
    for change in changes:
        print(f"budget_view: {change}")
    print(f"budget_view: {len(changes)} tables changed on the {arguments.side} side, "
          f"{len(used)} boundary pins read, wrote {arguments.out}")


if __name__ == "__main__":
    main()
