#!/usr/bin/env python3
"""Abstract LEF of the block against its routed DEF.

The obstructions must cover exactly the die outline (the L) on every layer that
they name, and on every routing layer that the DEF wires, except for openings at
the outline on the layers of pins that stand inside it. Every such pin must be
reachable through an opening from the edge that it faces, every opening must lie
within 0.5 um of the outline, and no wire or via of the DEF may lie in one.
Every port of the DEF must be a pin of the LEF with the same direction, use,
layers and rectangles, and the LEF must have no other pin. Exits 1 on any
difference.
"""

import argparse
import re
import sys

GRID = 1000

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def nm(value):
    return int(round(float(value) * GRID))


def read_lef(path, macro_name):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    macro = re.search(rf"^MACRO {re.escape(macro_name)}\n(.*?)^END {re.escape(macro_name)}\b", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"{path}: no MACRO {macro_name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    shapes.append((layer, tuple(nm(value) for value in words[1:])))
                else:
                    raise SystemExit(f"{path}: pin {name}: cannot read '{statement.strip()}'")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if block:
        layer = None
        for statement in block.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer and len(words) == 5:
                obstructions[layer].append(tuple(nm(value) for value in words[1:]))
            else:
                raise SystemExit(f"{path}: obstruction: cannot read '{statement.strip()}'")
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        raise SystemExit(f"{path}: {declared} PIN statements, {len(pins)} read")
    return {"size": tuple(nm(value) for value in size.groups()) if size else None,
            "origin": tuple(nm(value) for value in origin.groups()) if origin else (0, 0),
            "pins": pins, "obstructions": obstructions}


def transform(rect, x, y, orient):
    x0, y0, x1, y1 = rect
    points = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "FN": lambda u, v: (-u, v),
        "FS": lambda u, v: (u, -v), "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FW": lambda u, v: (-v, -u), "FE": lambda u, v: (v, u),
    }[orient]
    (a, b), (c, d) = (turned(u, v) for u, v in points)
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


def read_def(path):
    """Die outline, ports and wired layers, in DEF units scaled to nm."""
    design, dbu, die, pins, layers = None, None, None, {}, set()
    segments = []
    wiring = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)|\+ (?:RECT|POLYGON) (\w+)")
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith(("NETS ", "SPECIALNETS ")):
                    section = "NETS"
                continue
            if line.startswith("END PINS") or line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "NETS":
                if "ROUTED" in line or "NEW" in line or "RECT" in line or "POLYGON" in line or "FIXED" in line:
                    for routed, shape in wiring.findall(line):
                        layers.add(routed or shape)
                    segments += read_wiring(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                name, pin = read_def_pin(" ".join(entry))
                pins[name] = pin
                entry = []
    if dbu is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    scale = GRID / dbu
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    die = [(round(x * scale), round(y * scale)) for x, y in die]
    for pin in pins.values():
        pin["shapes"] = sorted((layer, tuple(round(value * scale) for value in rect)) for layer, rect in pin["shapes"])
    segments = [(layer, width * scale, tuple(round(value * scale) for value in box)) for layer, width, box in segments]
    return design, die, pins, layers, segments


WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)((?:\s+\d+)?)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|\s+[A-Za-z_][\w\[\]/.]*)+)")


def read_wiring(line):
    """The segments and via points of one DEF routing statement: (layer, width or 0, bounding box).

    A width of 0 stands for the layer's default width. A via's point counts as
    a square of the layer's width on the wire's layer.
    """
    found = []
    for layer, width, body in WIRE.findall(line):
        points = []
        x = y = None
        for item in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w\[\]/.]*)", body):
            px, py, via = item
            if via:
                if x is not None:
                    found.append((layer, int(width or 0), (x, y, x, y)))
                continue
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            found.append((layer, int(width or 0), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        if len(points) == 1:
            found.append((layer, int(width or 0), (points[0][0], points[0][1], points[0][0], points[0][1])))
    return found


def read_widths(path):
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = nm(match.group(1))
            if re.match(r"\s*END\s+\S+", line):
                layer = None
    if not widths:
        raise SystemExit(f"{path}: no layer widths")
    return widths


def read_def_pin(text):
    words = text.replace("(", " ").replace(")", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise SystemExit(f"DEF pin: cannot read '{text.strip()[:80]}'")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            values = words[index + 2:index + 6]
            if words[index + 2] == "MASK" or words[index + 2] == "SPACING" or words[index + 2] == "DESIGNRULEWIDTH":
                raise SystemExit(f"DEF pin {name}: LAYER options are not read")
            pending.append((words[index + 1], tuple(int(value) for value in values)))
            index += 5
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
            pin["shapes"] += [(layer, transform(rect, x, y, orient)) for layer, rect in pending]
            pending = []
            index += 3
        elif word in ("POLYGON", "VIA"):
            raise SystemExit(f"DEF pin {name}: {word} shapes are not read")
        index += 1
    if pending:
        raise SystemExit(f"DEF pin {name}: shapes without a placement")
    return name, pin


def inside(polygon, x, y):
    """Point in a polygon by ray casting; the point never lies on an edge here."""
    count = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def covers_exactly(polygon, rects):
    """Cells of the grid that the corners span, where the rectangles and the polygon disagree."""
    xs = sorted({x for x, _ in polygon} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({y for _, y in polygon} | {r[1] for r in rects} | {r[3] for r in rects})
    wrong = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            covered = any(r[0] < x < r[2] and r[1] < y < r[3] for r in rects)
            if covered != inside(polygon, x, y):
                wrong.append((x0 / GRID, y0 / GRID, x1 / GRID, y1 / GRID, "uncovered" if not covered else "outside"))
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--free", action="append", default=[], help="layer that needs no obstruction")
    parser.add_argument("--tech", required=True, help="technology LEF, for the default wire widths")
    args = parser.parse_args()

    design, die, def_pins, wired, segments = read_def(args.def_file)
    lef = read_lef(args.lef, design)
    widths = read_widths(args.tech)

    # Outline
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    report("size", lef["size"] == box and lef["origin"] == (0, 0) and min(xs) == 0 and min(ys) == 0,
           f"SIZE {lef['size'][0] / GRID:g} BY {lef['size'][1] / GRID:g} at ORIGIN {lef['origin']}, "
           f"die box {box[0] / GRID:g} by {box[1] / GRID:g} from ({min(xs) / GRID:g}, {min(ys) / GRID:g})")
    shape = "L-shaped" if len(die) == 6 else f"{len(die)} corners"
    astray = {}
    openings = {}
    for layer, rects in lef["obstructions"].items():
        wrong = covers_exactly(die, rects)
        outside = [cell for cell in wrong if cell[4] == "outside"]
        if outside:
            astray[layer] = outside
        holes = [tuple(round(value * GRID) for value in cell[:4]) for cell in wrong if cell[4] == "uncovered"]
        if holes:
            openings[layer] = holes
    report("outline", lef["obstructions"] and not astray,
           f"die {shape} {[(x / GRID, y / GRID) for x, y in die]}, obstructions on {len(lef['obstructions'])} layers, "
           f"{len(astray)} reaching outside the die {[(layer, cells[:2]) for layer, cells in list(astray.items())[:2]]}")

    # Openings: only at the outline, reaching every pin that stands inside it, over no metal of the block
    edges = list(zip(die, die[1:] + die[:1]))

    def distance_to_outline(rect):
        x0, y0, x1, y1 = rect
        best = None
        for (ax, ay), (bx, by) in edges:
            if ax == bx:
                gap = max(0, max(x0 - ax, ax - x1)) if min(ay, by) <= y1 and y0 <= max(ay, by) else None
            else:
                gap = max(0, max(y0 - ay, ay - y1)) if min(ax, bx) <= x1 and x0 <= max(ax, bx) else None
            if gap is not None and (best is None or gap < best):
                best = gap
        return best if best is not None else float("inf")

    deep = [(layer, rect) for layer, rects in openings.items() for rect in rects if distance_to_outline(rect) > 500]
    inset_pins = []
    for name, pin in def_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if distance_to_outline((x0, y0, x1, y1)) > 0:
                inset_pins.append((name, layer, (x0, y0, x1, y1)))
    shut = []
    for name, layer, (x0, y0, x1, y1) in inset_pins:
        # The channel runs from the pin's end to the nearest edge along the pin's long side
        if x1 - x0 >= y1 - y0:
            reach = [((min(x0, ax), y0, max(x1, ax), y1), abs(ax - (x1 if ax > x1 else x0)))
                     for (ax, ay), (bx, by) in edges if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by)]
        else:
            reach = [((x0, min(y0, ay), x1, max(y1, ay)), abs(ay - (y1 if ay > y1 else y0)))
                     for (ax, ay), (bx, by) in edges if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx)]
        reach = [item for item in reach if 0 < item[1] <= 500]
        if len(reach) != 1:
            shut.append(f"{name} ({len(reach)} edges within 0.5 um)")
            continue
        (cx0, cy0, cx1, cy1), _ = reach[0]
        # The part of the channel beyond the pin
        if x1 - x0 >= y1 - y0:
            beyond = (x1, y0, cx1, y1) if cx1 > x1 else (cx0, y0, x0, y1)
        else:
            beyond = (x0, y1, x1, cy1) if cy1 > y1 else (x0, cy0, x1, y0)
        blocked = [rect for rect in lef["obstructions"].get(layer, [])
                   if rect[0] < beyond[2] and beyond[0] < rect[2] and rect[1] < beyond[3] and beyond[1] < rect[3]]
        if blocked:
            shut.append(f"{name} on {layer}")
    exposed = []
    for layer, width, (x0, y0, x1, y1) in segments:
        half = (width or widths.get(layer, 0)) / 2
        shape = (x0 - half, y0 - half, x1 + half, y1 + half)
        for hole in openings.get(layer, []):
            if shape[0] < hole[2] and hole[0] < shape[2] and shape[1] < hole[3] and hole[1] < shape[3]:
                exposed.append(f"{layer} {tuple(value / GRID for value in shape)}")
                break
    report("openings", not deep and not shut and not exposed,
           f"{sum(len(rects) for rects in openings.values())} cells open on {sorted(openings)}, {len(deep)} deeper than "
           f"0.5 um {deep[:2]}; {len(inset_pins)} pins inside the outline, {len(shut)} shut in {shut[:3]}; "
           f"{len(exposed)} wires or vias of the block in an opening {exposed[:3]}")
    bare = sorted(wired - set(lef["obstructions"]) - set(args.free))
    report("obstructed layers", not bare,
           f"wiring on {sorted(wired)} in the DEF, {len(bare)} of these layers without an obstruction {bare}")

    # Pins
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    report("pin names", not missing and not extra,
           f"{len(def_pins)} ports in the DEF, {len(lef['pins'])} pins in the LEF, {len(missing)} missing {missing[:3]}, "
           f"{len(extra)} extra {extra[:3]}")
    kinds, moved = [], []
    for name in sorted(set(def_pins) & set(lef["pins"])):
        want, have = def_pins[name], lef["pins"][name]
        if (want["direction"], want["use"]) != (have["direction"], have["use"]):
            kinds.append(f"{name} {have['direction']} {have['use']} for {want['direction']} {want['use']}")
        if want["shapes"] != have["shapes"]:
            first = next((pair for pair in zip(want["shapes"], have["shapes"]) if pair[0] != pair[1]),
                         (want["shapes"][:1], have["shapes"][:1]))
            moved.append(f"{name}: {first[1]} for {first[0]}")
    report("pin directions", not kinds, f"{len(kinds)} differ {kinds[:3]}")
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    report("pin shapes", not moved, f"{shapes} rectangles of the DEF, {len(moved)} pins differ in layer or rectangle "
           f"{moved[:3]}")
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    layers = sorted({layer for name in supplies for layer, _ in def_pins[name]["shapes"]})
    report("supply pins", bool(supplies), f"{supplies} on {layers}, "
           f"{sum(len(def_pins[name]['shapes']) for name in supplies)} straps")

    print(f"{len(failures)} failed" if failures else "all abstract checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
