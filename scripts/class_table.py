#!/usr/bin/env python3
"""Worst path of each class as reStructuredText tables, for a run record.

Reads the class results that flat timing (flat_timing_<mode>_<corner>_classes.txt)
and make path-classes (path_classes_<level>_<corner>.txt) write, and prints
one table for each file given: class, slack, start and end, and the largest
stages. Every line of a file must parse; anything else fails the script.
"""

import argparse
import re
import sys

RESULT = re.compile(
    r"^(PASS|FAIL) class (?P<name>.+?) (?P<check>setup|hold) (?P<scope>[^:]+): "
    r"slack (?P<slack>-?[0-9.]+) ps, (?P<start>\S+) to (?P<end>\S+)$")
MISSING = re.compile(r"^(PASS|FAIL) class (?P<name>.+?) (?P<check>setup|hold) (?P<scope>[^:]+): (?P<text>.+)$")
STAGE = re.compile(r"^  stage (?P<delay>-?[0-9.]+) ps (?P<kind>cell|net) (?P<what>.+)$")
NOTE = re.compile(r"^(note|PASS|FAIL) ")
ABSENT = re.compile(r"^note: class .+ (setup|hold) [^:]+: none at this level, .+$")


def parse(path):
    """Return (scope, rows) with rows of name, check, slack, start, end, stages."""
    rows = []
    scope = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise SystemExit(f"class_table: FAIL {path} is empty")
    for number, line in enumerate(lines, 1):
        match = RESULT.match(line)
        if match:
            scope = match["scope"]
            rows.append(dict(name=match["name"], check=match["check"], slack=match["slack"],
                             start=match["start"], end=match["end"], stages=[], status=line.split()[0]))
            continue
        match = STAGE.match(line)
        if match:
            if not rows:
                raise SystemExit(f"class_table: FAIL {path}:{number}: a stage before any class")
            rows[-1]["stages"].append(f"{match['delay']} {match['what']}")
            continue
        match = MISSING.match(line)
        if match:
            scope = match["scope"]
            rows.append(dict(name=match["name"], check=match["check"], slack="-", start="-",
                             end="-", stages=[match["text"]], status=line.split()[0]))
            continue
        if NOTE.match(line) and " class " not in line:
            continue

        # Skip classes that a level alone cannot have
        if ABSENT.match(line):
            continue
        raise SystemExit(f"class_table: FAIL {path}:{number}: unparsed line: {line}")
    if not rows:
        raise SystemExit(f"class_table: FAIL {path} names no class")
    return scope, rows


def table(path, title):
    scope, rows = parse(path)
    out = [f".. list-table:: {title} ({scope})", "   :header-rows: 1", "",
           "   * - Class", "     - Slack (ps)", "     - From / to", "     - Largest stages (ps)"]
    for row in rows:
        slack = row["slack"] if row["status"] == "PASS" else f"**{row['slack']}**"
        stages = "; ".join(row["stages"][:3]) or "-"
        out += [f"   * - {row['name']}", f"     - {slack}",
                f"     - ``{row['start']}`` / ``{row['end']}``" if row["start"] != "-" else "     - -",
                f"     - {stages}"]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="FILE=TITLE pairs")
    args = parser.parse_args()
    blocks = []
    for pair in args.files:
        if "=" not in pair:
            raise SystemExit(f"class_table: FAIL {pair} is not FILE=TITLE")
        path, title = pair.split("=", 1)
        blocks.append(table(path, title))
    print("\n\n".join(blocks))


if __name__ == "__main__":
    sys.exit(main())
