#!/usr/bin/env python3
"""Where the abstract's signal pins fall on a top's routing tracks, for each orientation of the block.

A top on the same platform has the block's tracks: the TRACKS of the routed
DEF, counted from the top's origin. For each orientation the script searches
the lower-left corner of the block's bounding box, modulo the common period of
the tracks, for the place that puts the most pin centres on a track of their
layer's preferred direction, and prints how far the others miss. In the N
orientation every pin must be on track at some corner, as it is in the block
itself; otherwise the script exits 1.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

ORIENTATIONS = ("N", "FN", "FS", "S")


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = (round(float(value) * 1000) for value in size.groups())
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        shapes = []
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in found.groups())
                shapes.append((layer, x0, y0, x1, y1))
        if len(shapes) != 1:
            sys.exit(f"{path}: pin {name} has {len(shapes)} rectangles, one expected")
        layer, x0, y0, x1, y1 = shapes[0]
        if (x0 + x1) % 2 or (y0 + y1) % 2:
            sys.exit(f"{path}: pin {name} has no centre on the 1 nm grid")
        pins.append((name, layer, (x0 + x1) // 2, (y0 + y1) // 2))
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return width, height, pins


def read_tracks(path):
    tracks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", line)
            if found:
                axis, start, step, layer = found.groups()
                tracks.setdefault((layer, axis), (int(start), int(step)))
            elif line.startswith("COMPONENTS"):
                break
    if not tracks:
        sys.exit(f"{path}: no TRACKS")
    return tracks


def read_directions(path):
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", line)
            if found and layer:
                directions[layer] = found.group(1)
    if not directions:
        sys.exit(f"{path}: no layer directions")
    return directions


def place(orientation, width, height, x, y):
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return x, y


def miss(coordinate, start, step):
    """Distance in nm from a coordinate to the nearest track."""
    offset = (coordinate - start) % step
    return min(offset, step - offset)


def best_corner(entries):
    """entries: (layer, coordinate, start, step). The corner residue that puts most on track."""
    period = 1
    for _, _, _, step in entries:
        period = period * step // math.gcd(period, step)
    best = None
    for corner in range(period):
        misses = [miss(corner + coordinate, start, step) for _, coordinate, start, step in entries]
        off = sum(1 for value in misses if value)
        key = (off, max(misses), sum(misses), corner)
        if best is None or key < best[0]:
            best = (key, corner, misses)
    return period, best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for its TRACKS")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' directions")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef)
    tracks = read_tracks(args.def_file)
    directions = read_directions(args.tech)
    lines = [f"Signal pins of {args.lef} on the tracks of {args.def_file}, {len(pins)} pins, "
             f"bounding box {width / 1000:g} x {height / 1000:g} um",
             "orientation  axis  corner (nm, modulo period)  pins on track  worst miss by layer (nm)"]
    failed = False
    for orientation in ORIENTATIONS:
        for axis in ("X", "Y"):
            entries = []
            for name, layer, x, y in pins:
                direction = directions.get(layer)
                if direction is None or (layer, axis) not in tracks:
                    sys.exit(f"pin {name}: no direction or {axis} tracks for {layer}")
                # A vertical layer's tracks fix x, a horizontal layer's fix y
                if (direction == "VERTICAL") != (axis == "X"):
                    continue
                px, py = place(orientation, width, height, x, y)
                start, step = tracks[(layer, axis)]
                entries.append((layer, px if axis == "X" else py, start, step))
            if not entries:
                continue
            period, corner, misses = best_corner(entries)
            worst = defaultdict(int)
            for (layer, _, _, _), value in zip(entries, misses):
                worst[layer] = max(worst[layer], value)
            on = sum(1 for value in misses if value == 0)
            by_layer = ", ".join(f"{layer} {worst[layer]}" for layer in sorted(worst))
            lines.append(f"{orientation:11}  {axis:4}  {corner:5} of {period:<20}  {on:5} of {len(entries):<5}  "
                         f"{by_layer}")
            if orientation == "N" and on != len(entries):
                failed = True
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if failed:
        print("FAIL  in the N orientation some pins miss the tracks at every corner")
        return 1
    print("PASS  in the N orientation every pin is on track at the corner given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
