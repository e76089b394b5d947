#!/usr/bin/env python3
"""Placed cell count of a DEF, without fill, decap, taps and macros.

Fails when a cell is unplaced, a master is unknown or the count is above
the cell limit of the locked limits.
"""

import argparse
import re
import sys
import tomllib

from layout_files import Def, read_lef_cells

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
