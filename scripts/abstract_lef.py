#!/usr/bin/env python3
"""Abstract LEF of a block whose die is not a rectangle.

The writer blocks each layer over the bounding box. Here each obstruction is cut
to the die outline of the DEF, so that the area outside the outline stays free
for the neighbour that fills it. Pins that stand inside the outline get the
strip between their outer ends and the edge that they face cut out of their
layer's obstruction, or the top could not reach them. Layers named with --free
lose their obstruction, and the pins stay as written.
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


def pin_channels(def_path, polygon):
    """Strips between the outline and the outer ends of pins that stand inside it, by layer.

    A pin that does not reach the outline faces one of its edges across a gap.
    The strip spans that whole edge and the deepest gap of the pins on the layer
    that face it, so that the top can reach each pin from outside.
    """
    with open(def_path) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{def_path}: no PINS")
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        edges.append((x0, y0, x1, y1))
    strips = {}
    for entry in section.group(1).split(";\n"):
        if "USE POWER" in entry or "USE GROUND" in entry or "LAYER" not in entry:
            continue
        layer, a, b, c, d = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
        x, y, orient = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
        if orient != "N":
            raise SystemExit(f"{def_path}: pin placed {orient}, only N is read")
        rx0, ry0, rx1, ry1 = ((int(x) + int(a)) / dbu, (int(y) + int(b)) / dbu,
                              (int(x) + int(c)) / dbu, (int(y) + int(d)) / dbu)
        touching = any(
            (ex0 == ex1 and ex0 in (rx0, rx1) and min(ey0, ey1) <= ry0 and ry1 <= max(ey0, ey1)) or
            (ey0 == ey1 and ey0 in (ry0, ry1) and min(ex0, ex1) <= rx0 and rx1 <= max(ex0, ex1))
            for ex0, ey0, ex1, ey1 in edges)
        if touching:
            continue
        facing = []
        for ex0, ey0, ex1, ey1 in edges:
            if ex0 == ex1 and min(ey0, ey1) <= ry0 and ry1 <= max(ey0, ey1):
                gap = ex0 - rx1 if ex0 >= rx1 else rx0 - ex0
                if 0 < gap <= 0.5:
                    facing.append((gap, (ex0, min(ey0, ey1), ex1, max(ey0, ey1)), "x"))
            if ey0 == ey1 and min(ex0, ex1) <= rx0 and rx1 <= max(ex0, ex1):
                gap = ey0 - ry1 if ey0 >= ry1 else ry0 - ey0
                if 0 < gap <= 0.5:
                    facing.append((gap, (min(ex0, ex1), ey0, max(ex0, ex1), ey1), "y"))
        if len(facing) != 1:
            raise SystemExit(f"{def_path}: a pin on {layer} at ({rx0}, {ry0}) faces {len(facing)} edges within 0.5 um")
        gap, edge, axis = facing[0]
        key = (layer, edge, axis)
        strips[key] = max(strips.get(key, 0), round(gap, 6))
    result = {}
    box = (min(x for x, _ in polygon), min(y for _, y in polygon), max(x for x, _ in polygon), max(y for _, y in polygon))
    for (layer, (ex0, ey0, ex1, ey1), axis), gap in sorted(strips.items()):
        if axis == "x":
            # The strip lies on the side of the edge that is inside the die
            inner = ex0 - gap if ex0 - gap > box[0] and ex0 < box[2] else ex0 + gap
            rect = (min(ex0, inner), ey0, max(ex0, inner), ey1)
        else:
            inner = ey0 - gap if ey0 - gap > box[1] and ey0 < box[3] else ey0 + gap
            rect = (ex0, min(ey0, inner), ex1, max(ey0, inner))
        result.setdefault(layer, []).append(tuple(round(value, 6) for value in rect))
    return result


def subtract(pieces, holes):
    """Rectangles less rectangles, as rectangles."""
    for hx0, hy0, hx1, hy1 in holes:
        kept = []
        for x0, y0, x1, y1 in pieces:
            if hx1 <= x0 or hx0 >= x1 or hy1 <= y0 or hy0 >= y1:
                kept.append((x0, y0, x1, y1))
                continue
            if y0 < hy0:
                kept.append((x0, y0, x1, hy0))
            if hy1 < y1:
                kept.append((x0, hy1, x1, y1))
            if x0 < hx0:
                kept.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
            if hx1 < x1:
                kept.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
        pieces = kept
    return pieces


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

    channels = pin_channels(args.def_file, polygon)
    unknown = sorted(set(channels) - set(layers))
    if unknown:
        raise SystemExit(f"{args.raw}: pins inside the outline on {unknown}, which has no obstruction")
    lines = ["  OBS"]
    for layer in layers:
        if layer in args.free:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(value) for value in piece)} ;"
                  for piece in subtract(pieces, channels.get(layer, []))]
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]

    corners = " ".join(f"({number(x)}, {number(y)})" for x, y in polygon)
    note = (f"# Outline: the polygon {corners} um inside the bounding box of SIZE. The obstructions cover\n"
            f"# exactly this polygon on every layer that they name, so the rest of the box is free,\n"
            f"# less a strip along each edge that pins inside the outline face, on their layers, which\n"
            f"# the block leaves empty so that the top can reach those pins:\n")
    for layer, rects in sorted(channels.items()):
        for rect in rects:
            note += f"#   {layer} ({number(rect[0])}, {number(rect[1])}) to ({number(rect[2])}, {number(rect[3])})\n"
    if args.free:
        note += f"# {', '.join(args.free)} carries no shape of the block and has no obstruction.\n"
    macro = re.search(r"^MACRO ", text, re.M)
    text = text[:macro.start()] + note + text[macro.start():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"abstract: {len(layers) - len(args.free)} layers obstructed over the {len(pieces)} rectangles of the outline, "
          f"strips cut for inset pins on {sorted(channels)}, "
          f"{len(re.findall(r'^  PIN ', text, re.M))} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
