#!/usr/bin/env python3
"""Abstract LEF of a block whose die is not a rectangle.

The writer blocks each layer over the bounding box. Here each obstruction is cut
to the die outline of the DEF, so that the area outside the outline stays free
for the neighbour that fills it. Layers named with --free lose their
obstruction, and the pins stay as written.
"""

import argparse
import re
import sys


def die_outline(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"{path}: no DIEAREA before the components")


def rectangles(polygon):
    """A rectilinear polygon as rectangles: horizontal slabs, joined where they line up."""
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise SystemExit(f"die outline has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
    levels = sorted({y for _, y in polygon})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        spans = tuple(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1] = (slabs[-1][0], high, spans)
        else:
            slabs.append((low, high, spans))
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True, help="LEF of write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die outline")
    parser.add_argument("--free", action="append", default=[], help="layer to leave without obstruction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_outline(args.def_file)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = rectangles(polygon)

    with open(args.raw) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size or (float(size.group(1)), float(size.group(2))) != (box[2] - box[0], box[3] - box[1]):
        raise SystemExit(f"{args.raw}: SIZE differs from the die's bounding box {box}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        raise SystemExit(f"{args.raw}: no OBS section")

    # Each layer of the writer must cover the bounding box, or its shapes would be lost here
    layers = []
    for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", obstruction.group(1)):
        shapes = [tuple(float(value) for value in rect.split())
                  for rect in re.findall(r"RECT\s+([^;]+);", body)]
        if shapes != [box]:
            raise SystemExit(f"{args.raw}: the obstruction on {layer} is not the bounding box: {shapes[:2]}")
        layers.append(layer)
    unknown = sorted(set(args.free) - set(layers))
    if unknown:
        raise SystemExit(f"{args.raw}: no obstruction on {unknown} to leave out")

    lines = ["  OBS"]
    for layer in layers:
        if layer in args.free:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(value) for value in piece)} ;" for piece in pieces]
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]

    corners = " ".join(f"({number(x)}, {number(y)})" for x, y in polygon)
    note = (f"# Outline: the polygon {corners} um inside the bounding box of SIZE. The obstructions cover\n"
            f"# exactly this polygon on every layer that they name, so the rest of the box is free.\n")
    if args.free:
        note += f"# {', '.join(args.free)} carries no shape of the block and has no obstruction.\n"
    macro = re.search(r"^MACRO ", text, re.M)
    text = text[:macro.start()] + note + text[macro.start():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"abstract: {len(layers) - len(args.free)} layers obstructed over {len(pieces)} rectangles, "
          f"{len(re.findall(r'^  PIN ', text, re.M))} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
