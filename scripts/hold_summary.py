#!/usr/bin/env python3
"""Hold cells of a routed layout by path class and by the stage that put them in.

Reads the tables of hold_cells.tcl (one for each mode and corner) and the
clock tree stage's DEF. A hold cell that the tree stage's DEF holds was put in
there; the others came from the routing stage (global routes, or extracted
wires after detailed routing). For each class and stage the table gives the
count and the worst hold slack through each cell over all tables, in bands.
A cell counts as spare where, in every table, the slack through it is larger
than its own delay: taking it out alone would leave that path's hold met.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

BANDS = (("< 5", 5.0), ("5-10", 10.0), ("10-20", 20.0), (">= 20", float("inf")))


class InputError(Exception):
    pass


def read_tables(paths):
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        with handle:
            lines = handle.read().splitlines()
        if len(lines) < 2 or not lines[0].startswith("# mode ") or not lines[1].startswith("# instance"):
            raise InputError(f"{path}: not a table of hold_cells.tcl")
        table = lines[0][2:]
        for number, line in enumerate(lines[2:], 3):
            fields = line.split("\t")
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: {len(fields)} fields, 7 expected")
            name, master, kind, slack, delay = fields[:5]
            cell = cells.setdefault(name, {"master": master, "class": kind, "tables": {}})
            if cell["class"] != kind:
                raise InputError(f"{path}:{number}: {name} is {kind} here and {cell['class']} elsewhere")
            try:
                slack_value = None if slack == "untimed" else float(slack)
                delay_value = None if delay == "n/a" else float(delay)
            except ValueError:
                raise InputError(f"{path}:{number}: slack or delay is not a number")
            cell["tables"][table] = (slack_value, delay_value)
    if not cells:
        raise InputError("no hold cells in the tables")
    for name, cell in cells.items():
        if len(cell["tables"]) != len(paths):
            raise InputError(f"{name} is in {len(cell['tables'])} of {len(paths)} tables")
    return cells


def read_tree_cells(path):
    names = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            match = re.match(r"^\s+- (hold\d+) ", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree-def", required=True, help="DEF of the clock tree stage")
    parser.add_argument("tables", nargs="+", help="tables of hold_cells.tcl")
    args = parser.parse_args()
    try:
        cells = read_tables(args.tables)
        tree = read_tree_cells(args.tree_def)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    counts = defaultdict(Counter)
    untimed = 0
    for name, cell in cells.items():
        key = (cell["class"], "tree" if name in tree else "routing")
        timed = [(slack, delay) for slack, delay in cell["tables"].values() if slack is not None]
        counts[key]["cells"] += 1
        counts[key][cell["master"].split("_")[0]] += 1
        if not timed:
            untimed += 1
            counts[key]["untimed"] += 1
            continue
        worst = min(slack for slack, _ in timed)
        for band, limit in BANDS:
            if worst < limit:
                counts[key][band] += 1
                break
        if all(delay is not None and slack > delay for slack, delay in timed):
            counts[key]["spare"] += 1

    header = ["class", "stage", "cells"] + [band for band, _ in BANDS] + ["untimed", "spare", "masters"]
    rows = []
    total = Counter()
    for key in sorted(counts):
        count = counts[key]
        masters = ", ".join(f"{master} {count[master]}" for master in sorted(k for k in count if k.startswith("HB")))
        rows.append([key[0], key[1], str(count["cells"])] + [str(count[band]) for band, _ in BANDS]
                    + [str(count["untimed"]), str(count["spare"]), masters])
        total.update({k: v for k, v in count.items() if not k.startswith("HB")})
    rows.append(["all", "", str(total["cells"])] + [str(total[band]) for band, _ in BANDS]
                + [str(total["untimed"]), str(total["spare"]), ""])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for index, row in enumerate([header] + rows):
        print("  ".join(text.ljust(widths[column]) if column in (0, 1, len(header) - 1) else text.rjust(widths[column])
                        for column, text in enumerate(row)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print(f"worst slack over {len(args.tables)} tables: " + ", ".join(args.tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
