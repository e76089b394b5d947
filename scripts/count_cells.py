#!/usr/bin/env python3
"""Placed cell count of a DEF, without fill, decap, taps and macros.

Fails when a cell is unplaced, a master is unknown or the count is above
the cell limit of the locked limits. With --goal, a count above the goal
fails too, unless the pending list's row for that goal (--goal-row, the
sign-off goal on placed_cells) states a count that covers it; a row with
nothing left to cover fails as well.
"""

import argparse
import re
import sys
import tomllib

from layout_files import Def, read_lef_cells

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# First number of a reason, with or without thousands separators
FIGURE = re.compile(r"(?<![\w.,-])(\d{1,3}(?:,\d{3})+|\d+)(?!\d|,\d)")


def goal_row(path, row):
    """Reason of the goal's row of the pending list, or None."""
    reason = None
    with open(path) as handle:
        for line in handle:
            key, _, text = line.strip().partition(" ")
            if key == row:
                if reason is not None:
                    sys.exit(f"{path}: {row} is listed twice")
                reason = text.strip()
    return reason


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--goal", type=int, help="the project's goal for the placed cells")
    parser.add_argument("--pending", help="pending list, for the goal's row")
    parser.add_argument("--goal-row", help="key of the goal's row in the pending list")
    args = parser.parse_args()
    if args.goal is not None and (args.pending is None or args.goal_row is None):
        parser.error("--goal needs --pending and --goal-row")

    with open(args.limits, "rb") as handle:
        limit = tomllib.load(handle)["cells"]
    cells = read_lef_cells(args.platform)
    layout = Def(args.def_file)

    placed, unplaced, unknown, macros, physical = 0, [], set(), 0, 0
    for component in layout.components:
        master = cells.get(component["master"])
        if master is None:
            unknown.add(component["master"])
        elif master["class"] == "BLOCK":
            macros += 1
        elif PHYSICAL.match(component["master"]):
            physical += 1
        elif component["status"] == "UNPLACED":
            unplaced.append(component["name"])
        else:
            placed += 1

    print(f"placed cells {placed}, macros {macros}, taps and fill {physical}, limit {limit}")
    failed = False
    if not layout.components:
        print("FAIL  the DEF has no components")
        failed = True
    if unknown:
        print(f"FAIL  {len(unknown)} masters missing from the LEF: {sorted(unknown)[:3]}")
        failed = True
    if unplaced:
        print(f"FAIL  {len(unplaced)} cells unplaced: {unplaced[:3]}")
        failed = True
    if placed > limit:
        print(f"FAIL  {placed} placed cells over the limit of {limit}")
        failed = True
    if args.goal is not None:
        reason = goal_row(args.pending, args.goal_row)
        covered = None
        if reason is not None:
            match = FIGURE.search(reason)
            covered = int(match.group(1).replace(",", "")) if match else None
        if placed <= args.goal:
            print(f"PASS  {placed} placed cells within the goal of {args.goal}")
            if reason is not None:
                print(f"FAIL  {args.goal_row} has nothing left to cover: remove the row")
                failed = True
        elif reason is None:
            print(f"FAIL  {placed} placed cells over the goal of {args.goal}, not in the pending list")
            failed = True
        elif covered is None:
            print(f"FAIL  the {args.goal_row} row states no cell count")
            failed = True
        elif placed > covered:
            print(f"FAIL  {placed} placed cells over the goal of {args.goal} and the {covered} of {args.goal_row}")
            failed = True
        else:
            print(f"OPEN  {placed} placed cells over the goal of {args.goal}, within the {covered} of {args.goal_row}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
