#!/usr/bin/env python3
"""Partition budget table from the flat timing of the eight placements."""

import argparse
import csv
import re
import sys
from pathlib import Path

PLACEMENTS = [f"u_port{index}" for index in range(8)]
GROUPS = ["dp", "fb", "ar", "rp", "cf", "st", "rst_n", "scan", "scan_en"]
SESSIONS = [
    ("func", "SS", "setup"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "FF", "hold"),
]
COLUMNS = [
    "mode", "corner", "check", "placement", "group", "pins", "endpoints", "slack_ps", "startpoint",
    "endpoint", "budget_margin_ps", "margin_pin", "partition_ps", "status", "note",
]
STATUSES = {"PASS", "FAIL", "untimed"}
BEGIN = ".. budget table begin"
END = ".. budget table end"


class TableError(Exception):
    pass


def read_session(path, mode, corner, check):
    """Rows of one session's csv by (placement, group), checked whole."""
    if not path.is_file():
        raise TableError(f"no file {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path}: header {reader.fieldnames}, expected {COLUMNS}")
        rows = {}
        for number, row in enumerate(reader, start=2):
            where = f"{path}:{number}"
            if None in row or None in row.values():
                raise TableError(f"{where}: {len(COLUMNS)} fields expected")
            if (row["mode"], row["corner"], row["check"]) != (mode, corner, check):
                raise TableError(f"{where}: session {row['mode']} {row['corner']} {row['check']}, "
                                 f"expected {mode} {corner} {check}")
            key = (row["placement"], row["group"])
            if key[0] not in PLACEMENTS or key[1] not in GROUPS:
                raise TableError(f"{where}: unknown placement or group {key}")
            if key in rows:
                raise TableError(f"{where}: second row for {key[0]} {key[1]}")
            if row["status"] not in STATUSES:
                raise TableError(f"{where}: status {row['status']!r}")
            timed = row["status"] != "untimed" and int(row["endpoints"]) > 0
            for field in ("slack_ps", "budget_margin_ps", "partition_ps"):
                if row[field] != "":
                    try:
                        float(row[field])
                    except ValueError:
                        raise TableError(f"{where}: {field} {row[field]!r} is no number") from None
            if timed and row["slack_ps"] == "":
                raise TableError(f"{where}: timed group without a slack")
            rows[key] = row
    missing = [f"{placement} {group}" for placement in PLACEMENTS for group in GROUPS
               if (placement, group) not in rows]
    absent = sorted({placement for placement in PLACEMENTS
                     if not any((placement, group) in rows for group in GROUPS)})
    if absent:
        raise TableError(f"{path}: no row for placement {', '.join(absent)}")
    if missing:
        raise TableError(f"{path}: no row for {', '.join(missing)}")
    return rows


def cell(row):
    """Slack and the top's margin to the budget, failures in bold."""
    if row["status"] == "untimed":
        return "untimed"
    if int(row["endpoints"]) == 0:
        return "**no path**"
    slack = row["slack_ps"]
    margin = row["budget_margin_ps"] or "?"
    if float(slack) < 0:
        slack = f"**{slack}**"
    if row["budget_margin_ps"] == "" or float(row["budget_margin_ps"]) < 0:
        margin = f"**{margin}**"
    return f"{slack} / {margin}"


def table(rows, mode, corner, check):
    lines = [
        f".. list-table:: {mode}, {check} at {corner}: flat slack / top's margin to the budget (ps)",
        "   :header-rows: 1",
        "   :stub-columns: 1",
        "",
        "   * - Group",
    ]
    lines += [f"     - ``{placement}``" for placement in PLACEMENTS]
    for group in GROUPS:
        lines.append(f"   * - ``{group}``")
        lines += [f"     - {cell(rows[(placement, group)])}" for placement in PLACEMENTS]
    return lines


def misses(rows, mode, corner, check):
    """One sentence for each group that fails in some placement."""
    sentences = []
    for group in GROUPS:
        failed = [rows[(placement, group)] for placement in PLACEMENTS
                  if rows[(placement, group)]["status"] == "FAIL"]
        if not failed:
            continue
        parts = []
        for row in failed:
            if int(row["endpoints"]) == 0:
                parts.append(f"{row['placement']} has no timed path")
            elif row["budget_margin_ps"] and float(row["budget_margin_ps"]) < 0:
                parts.append(f"{row['placement']} {row['budget_margin_ps']} ps at ``{row['margin_pin']}``")
            else:
                parts.append(f"{row['placement']} slack {row['slack_ps']} ps")
        sentences.append(f"- ``{group}``, {mode} {check} at {corner}: {', '.join(parts)}.")
    return sentences


def render(directory, run, command):
    lines = [BEGIN, f"   Generated from the flat timing of {run} by: {command}", ""]
    below = []
    for mode, corner, check in SESSIONS:
        path = directory / f"flat_timing_{mode}_{corner}_boundary.csv"
        rows = read_session(path, mode, corner, check)
        print(f"budget_table: {path}, {len(rows)} rows", file=sys.stderr)
        lines += table(rows, mode, corner, check) + [""]
        below += misses(rows, mode, corner, check)
    if below:
        lines += [f"Groups below their budget in the flat timing of {run}, with the top's margin:", ""]
        lines += below + [""]
    else:
        lines += [f"Every group keeps its budget in every placement in the flat timing of {run}.", ""]
    lines.append(END)
    return lines, len(below)


def update(document, block):
    text = document.read_text()
    pattern = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise TableError(f"{document}: expected one block from '{BEGIN}' to '{END}'")
    document.write_text(pattern.sub(lambda match: "\n".join(block), text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the flat timing csv files")
    parser.add_argument("--run", required=True, help="run that made the databases, such as r16")
    parser.add_argument("--update", type=Path, help="document whose table block is replaced")
    arguments = parser.parse_args()
    command = "python3 scripts/budget_table.py " + " ".join(sys.argv[1:])
    try:
        block, count = render(arguments.dir, arguments.run, command)
        if arguments.update:
            update(arguments.update, block)
            print(f"budget_table: wrote the table into {arguments.update}", file=sys.stderr)
        else:
            print("\n".join(block))
    except (TableError, OSError, ValueError) as error:
        print(f"budget_table: FAIL {error}", file=sys.stderr)
        return 1
    print(f"budget_table: {count} group and session pairs below budget", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
