#!/usr/bin/env python3
"""Slice registers against the sites that the slice script gave them.

Fails when a register of the sites file is missing from the DEF, is not
placed, or stands further than the tolerance from its site.
"""

import argparse
import math
import sys

from layout_files import Def


def read_sites(path):
    sites = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            name, x, y, _ = fields
            sites[name] = (float(x), float(y))
    if not sites:
        raise SystemExit(f"{path}: no sites")
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="um")
    args = parser.parse_args()

    sites = read_sites(args.sites)
    placed = {component["name"]: component for component in Def(args.def_file).components}

    missing, unplaced, far = [], [], []
    worst = 0.0
    for name, (site_x, site_y) in sites.items():
        component = placed.get(name)
        if component is None:
            missing.append(name)
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        distance = math.hypot(component["x"] - site_x, component["y"] - site_y)
        worst = max(worst, distance)
        if distance > args.tolerance:
            far.append((distance, name))

    print(f"slice registers {len(sites)}, worst distance from site {worst:.3f} um, "
          f"tolerance {args.tolerance} um")
    failed = False
    if missing:
        print(f"FAIL  {len(missing)} registers missing from the DEF: {missing[:3]}")
        failed = True
    if unplaced:
        print(f"FAIL  {len(unplaced)} registers unplaced: {unplaced[:3]}")
        failed = True
    if far:
        far.sort(reverse=True)
        listed = ", ".join(f"{name} {distance:.2f} um" for distance, name in far[:3])
        print(f"FAIL  {len(far)} registers off their site: {listed}")
        failed = True
    if not failed:
        print("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
