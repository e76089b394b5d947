#!/usr/bin/env python3
"""Floorplan and scan targets on a placed DEF.

Checks utilization over the L-shaped core (cells, taps and macros, no fill), the notch keep-out, pin edges,
layers, spacing and bit order, macro orientation and position by slice,
scan flops and chains, and signal layers. Exits 1 on any failure.
"""

import argparse
import re
import sys

from layout_files import Def, read_lef_cells, read_settings

TOLERANCE = 1e-3
# Fill and decap take up no share of the core; taps and macros do
FILL = re.compile(r"^(FILLER|DECAP)")
EDGE_LAYERS = {
    "rx": {"M4", "M6"},
    "tx": {"M5", "M7"},
    "south": {"M3", "M5", "M7"},
    "west": {"M4", "M6"},
}
ORIENT_ALLOWED = {"N", "S", "FN", "FS"}
# Pins of the SRAMs are on their left edge: N and FS keep it west, FN and S turn it east
PINS_EAST = {"FN", "S"}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def geometry(settings):
    side = settings["die_side"]
    margin = settings["core_margin"]
    notch_x = (1.0 - settings["notch_width_share"]) * side
    notch_y = (1.0 - settings["notch_height_share"]) * side
    return side, margin, notch_x, notch_y


def check_outline(layout, settings):
    side, _, notch_x, notch_y = geometry(settings)
    expected = {(0, 0), (side, 0), (side, notch_y), (notch_x, notch_y), (notch_x, side), (0, side)}
    found = {(round(x, 3), round(y, 3)) for x, y in layout.die}
    if found == {(round(x, 3), round(y, 3)) for x, y in expected}:
        report("outline", True, f"L-shaped die of side {side:g} um, notch from ({notch_x:g}, {notch_y:g})")
        return
    square = {(0, 0), (side, 0), (side, side), (0, side)}
    if found == square and layout.blockages:
        report("outline", True, "bounding box with blockages over the notch (checked below)")
        return
    report("outline", False, f"die corners {sorted(found)} are neither the L nor the box")


def in_notch(box, settings):
    side, _, notch_x, notch_y = geometry(settings)
    x0, y0, x1, y1 = box
    return x1 > notch_x + TOLERANCE and y1 > notch_y + TOLERANCE


def component_box(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_area_and_keepout(layout, cells, settings):
    side, margin, notch_x, notch_y = geometry(settings)
    core = (side - 2 * margin) ** 2 - (side - notch_x) * (side - notch_y)
    used = 0.0
    intruders = []
    unknown = set()
    for component in layout.components:
        if component["master"] not in cells:
            unknown.add(component["master"])
            continue
        if component["x"] is None:
            continue
        cell = cells[component["master"]]
        if not FILL.match(component["master"]):
            used += cell["width"] * cell["height"]
        box = component_box(component, cells)
        if in_notch(box, settings) or box[0] < -TOLERANCE or box[1] < -TOLERANCE \
                or box[2] > side + TOLERANCE or box[3] > side + TOLERANCE:
            intruders.append(component["name"])
    report("cells known", not unknown, f"{len(unknown)} masters missing from the LEF {sorted(unknown)[:3]}")
    share = used / core
    limit = settings["utilization_max"]
    report("utilization", share <= limit,
           f"{100 * share:.1f}% of the L-shaped core ({core:.0f} um2), limit {100 * limit:.0f}%")
    report("notch keep-out", not intruders,
           f"{len(intruders)} instances in the notch or outside the die {intruders[:3]}")


def pin_edge(box, settings):
    side, _, notch_x, notch_y = geometry(settings)
    x0, y0, x1, y1 = box
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2, (0, side)
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2, (0, side)
    # Pins on the notch edges stand clear of the outline by the inset
    inset = settings.get("notch_pin_inset", 0.0)
    if abs(x1 - (notch_x - inset)) < TOLERANCE and y0 >= notch_y - TOLERANCE:
        return "rx", (y0 + y1) / 2, (notch_y, side)
    if abs(y1 - (notch_y - inset)) < TOLERANCE and x0 >= notch_x - TOLERANCE:
        return "tx", (x0 + x1) / 2, (notch_x, side)
    if abs(x1 - side) < TOLERANCE:
        return "east", (y0 + y1) / 2, (0, notch_y)
    if abs(y1 - side) < TOLERANCE:
        return "north", (x0 + x1) / 2, (0, notch_x)
    return None, None, None


def expected_edge(name):
    for prefix, edge in (("rx_", "rx"), ("tx_", "tx"), ("dma_", "south")):
        if name.startswith(prefix):
            return edge
    return "west"


def check_pins(layout, settings):
    clear = settings["pin_corner_clear"]
    misplaced, bad_layer, crowded, near_corner, unplaced = [], [], [], [], []
    by_layer = {}
    buses = {}
    for pin in layout.pins:
        if pin["box"] is None:
            unplaced.append(pin["name"])
            continue
        edge, position, span = pin_edge(pin["box"], settings)
        want = expected_edge(pin["name"])
        if edge != want:
            misplaced.append(f"{pin['name']} on {edge}, wanted {want}")
            continue
        if pin["layer"] not in EDGE_LAYERS[edge]:
            bad_layer.append(f"{pin['name']} on {pin['layer']}")
        if position - span[0] < clear - TOLERANCE or span[1] - position < clear - TOLERANCE:
            near_corner.append(pin["name"])
        by_layer.setdefault((edge, pin["layer"]), []).append((position, pin["name"]))
        match = re.match(r"(.+)\[(\d+)\]$", pin["name"])
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
    for (edge, layer), placed in by_layer.items():
        pitch = settings["pin_pitch_m3"] if layer == "M3" else settings["pin_pitch"]
        placed.sort()
        for (first, name), (second, _) in zip(placed, placed[1:]):
            if second - first < pitch - TOLERANCE:
                crowded.append(f"{name} on {layer} {second - first:.3f} um from the next")
    out_of_order = [bus for bus, bits in buses.items()
                    if [position for _, position in sorted(bits)] != sorted(position for _, position in bits)]
    report("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report("pin sides", not misplaced, f"{len(layout.pins)} pins, {len(misplaced)} on a wrong edge {misplaced[:3]}")
    report("pin layers", not bad_layer, f"{len(bad_layer)} on a layer outside their edge's pair {bad_layer[:3]}")
    report("pin spacing", not crowded, f"{len(crowded)} closer than the pitch {crowded[:3]}")
    report("pin corners", not near_corner, f"{len(near_corner)} within {clear:g} um of a corner {near_corner[:3]}")
    report("pin bit order", not out_of_order, f"{len(buses)} buses, {len(out_of_order)} out of order {out_of_order[:3]}")


def check_pin_order(layout, path):
    written = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            edge, layer, x, y, name = line.split()
            written[name] = (layer, float(x), float(y))
    differ = []
    for pin in layout.pins:
        if pin["box"] is None or pin["name"] not in written:
            differ.append(pin["name"])
            continue
        layer, x, y = written[pin["name"]]
        x0, y0, x1, y1 = pin["box"]
        if layer != pin["layer"] or abs((x0 + x1) / 2 - x) > 0.01 or abs((y0 + y1) / 2 - y) > 0.01:
            differ.append(pin["name"])
    report("pin order file", not differ and len(written) == len(layout.pins),
           f"{len(written)} entries, {len(differ)} differ from the DEF {differ[:3]}")


def check_macros(layout, cells, settings):
    side, margin, notch_x, notch_y = geometry(settings)
    ram = cells["fakeram_256x128"]
    slice_width = 4 * ram["width"] + 2 * settings["slice_channel"]
    west_right = margin + slice_width + 1.0
    south_left = side - margin - 2 * slice_width - 1.0
    south_top = margin + ram["height"] + 1.0
    turned, facing, misplaced, slices = [], [], [], {}
    early = []
    for component in layout.components:
        if cells.get(component["master"], {}).get("class") != "BLOCK":
            continue
        name, orient = component["name"], component["orient"]
        box = component_box(component, cells)
        if orient not in ORIENT_ALLOWED:
            turned.append(f"{name} {orient}")
        if component["master"] == "fakeram7_64x256":
            early.append(name)
            if box[1] < south_top or box[0] < west_right:
                misplaced.append(f"{name} on a lane corridor")
            continue
        slice_match = re.search(r"u_slice_?(\d+)", name)
        bank_match = re.search(r"u_bank_?(\d+)", name)
        if not slice_match or not bank_match:
            misplaced.append(f"{name} has no slice or bank")
            continue
        slice_index, bank = int(slice_match.group(1)), int(bank_match.group(1))
        slices.setdefault(slice_index, []).append(box)
        if orient not in ORIENT_ALLOWED:
            continue
        if (orient in PINS_EAST) != (bank % 2 == 0):
            facing.append(f"{name} {orient}")
        if slice_index in settings["south_slices"]:
            inside = box[0] >= south_left and box[1] >= margin - TOLERANCE and box[3] <= south_top
        else:
            inside = box[0] >= margin - TOLERANCE and box[2] <= west_right and box[1] >= settings["west_slice_bottom"] - 1.0
        if not inside:
            misplaced.append(f"{name} at ({box[0]:.1f}, {box[1]:.1f})")
    order = []
    for group, axis in ((settings["south_slices"], 0), (settings["west_slices"], 1)):
        starts = [min(box[axis] for box in slices.get(int(index), [(0, 0, 0, 0)])) for index in group]
        if starts != sorted(starts):
            order.append(f"slices {group} not in order along the edge")
    counts = {index: len(boxes) for index, boxes in slices.items()}
    complete = sorted(counts) == [0, 1, 2, 3] and all(count == 4 for count in counts.values()) and len(early) == 2
    report("macro set", complete, f"slice macros {counts}, early-buffer macros {len(early)}")
    report("macro orientation", not turned, f"{len(turned)} turned by 90 degrees {turned[:3]}")
    report("macro pin edges", not facing, f"{len(facing)} with pins away from their pair's channel {facing[:3]}")
    report("macro position", not misplaced and not order, f"{misplaced[:3]} {order}")


def check_scan(layout):
    plain = [c["name"] for c in layout.components if re.match(r"DFFH|DFFL", c["master"])]
    scan = [c for c in layout.components if c["master"].startswith("SDF")]
    report("scan flops", not plain, f"{len(scan)} scan flops, {len(plain)} plain flops left {plain[:3]}")
    if layout.scan_chains:
        chains = int(layout.scan_chains.group(1))
        report("scan chains", chains == 16, f"{chains} chains in the DEF, 16 planned")
    else:
        print("SKIP  scan chains: not stitched yet, so chain count and balance are not checked")


def check_layers(layout, settings):
    limit = int(str(settings["max_signal_layer"]).lstrip("M"))
    high = sorted(layer for layer in layout.signal_layers if not layer.startswith("M") or int(layer[1:]) > limit)
    pins_high = [pin["name"] for pin in layout.pins if pin["layer"] and int(pin["layer"][1:]) > 7]
    report("signal layers", limit <= 7 and not high and not pins_high,
           f"flow limit M{limit}, wiring on {sorted(layout.signal_layers) or 'no layer yet'}, "
           f"{len(pins_high)} pins above M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lef_cells(args.platform)
    layout = Def(args.def_file)
    if not layout.components:
        report("components", False, "the DEF has no components")
    check_outline(layout, settings)
    check_area_and_keepout(layout, cells, settings)
    check_pins(layout, settings)
    if args.pin_order:
        check_pin_order(layout, args.pin_order)
    check_macros(layout, cells, settings)
    check_scan(layout)
    check_layers(layout, settings)
    print(f"{len(failures)} failed" if failures else "all floorplan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
