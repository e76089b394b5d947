#!/usr/bin/env python3
"""Cells that the layout flow added to the synthesized netlist, by class and stage."""

import argparse
import re
import sys
from collections import Counter, defaultdict

STANDARD_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?P<size>x\d+(?:p\d+)?f?|xp\d+)?_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Classes of added cells by name, the first match counts
CLASSES = [
    ("scan-hop buffers", r"scan_(re)?hop_\d+_\d+", "scan stitching (placement), scan reorder (tree)"),
    ("scan lockup latch", r"scan_lockup_\d+", "scan stitching (placement)"),
    ("port buffers", r"(input|output)\d+", "buffer_ports (placement)"),
    ("tie cells", None, "repair_design, one tie cell per load (placement)"),
    ("placement and repair buffers", r"(rebuffer|split)\d+", "repair_design inside timing-driven global "
                                                              "placement, then repair_timing"),
    ("rebuilt and cloned logic", r"(remap|clone)\d+", "repair_timing (placement, tree, global routing)"),
    ("clock trunk", r"clk_trunk\d+", "trunk buffers (tree)"),
    ("clock tree buffers", r"clkbuf_(leaf_)?\d+_.+|clkload\d+", "clock_tree_synthesis (tree)"),
    ("fabric_clk delay chain", r"fabric_delay\d+", "fabric_clk delay chain (tree)"),
    ("fabric reset delay cells", r"fabric_reset_delay\d+", "fabric_rst_n delay cells (tree)"),
    ("hold cells", r"hold\d+", "hold repair (placement, tree, global routing, after detailed routing)"),
    ("slew and load repair", r"(load_slew|wire|max_cap)\d+", "repair_design (placement, global routing, "
                                                             "after detailed routing)"),
    ("finishing: port buffers", r"port_buffer\d+", "routed edits (finishing)"),
    ("finishing: core reset delay cells", r"core_reset_delay\d+", "routed edits (finishing)"),
    ("finishing: wire buffers", r"wire_buffer\d+", "slew edits (finishing)"),
]
CLASS_PATTERNS = [(name, re.compile(rf"^(?:{pattern})$") if pattern else None, step)
                  for name, pattern, step in CLASSES]
TAPS = re.compile(r"^(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
FILL = re.compile(r"^FILLER_")

NETLIST_DECLARATION = re.compile(r"^\s*(input|output|inout|wire|assign|supply0|supply1)\b[^;]*;\s*$")
NETLIST_INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<rest>.*)$")
NETLIST_COMMENT = re.compile(r"^\s*(//.*|/\*.*\*/)?\s*$")


class InputError(Exception):
    pass


def paren_depth(text):
    text = re.sub(r"\\\S+", "name", text)
    return text.count("(") - text.count(")")


def read_netlist(path):
    """Instance name to master of a flat gate netlist."""
    cells = {}
    modules = 0
    header = False
    instance_depth = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if instance_depth > 0:
                instance_depth += paren_depth(line)
                if instance_depth < 0 or (instance_depth == 0 and not line.rstrip().endswith(";")):
                    raise InputError(f"{path}:{number}: cannot read the end of an instance")
                continue
            if header:
                header = not line.rstrip().endswith(");")
                continue
            if NETLIST_COMMENT.match(line) or NETLIST_DECLARATION.match(line):
                continue
            if line.startswith("module "):
                modules += 1
                header = not line.rstrip().endswith(");")
                continue
            if line.strip() == "endmodule":
                continue
            match = NETLIST_INSTANCE.match(line)
            if not match or match.group("master") in ("module", "input", "output", "wire", "assign"):
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
            name = match.group("name").lstrip("\\")
            if name in cells:
                raise InputError(f"{path}:{number}: instance {name} appears twice")
            cells[name] = match.group("master")
            instance_depth = 1 + paren_depth(match.group("rest"))
            if instance_depth == 0 and not line.rstrip().endswith(";"):
                raise InputError(f"{path}:{number}: cannot read the end of an instance")
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist has one")
    if instance_depth > 0 or header:
        raise InputError(f"{path}: ends inside a statement")
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def read_def(path):
    """Component name to master, from the COMPONENTS section of a DEF."""
    cells = {}
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise InputError(f"{path}: no COMPONENTS section")
        entry = ""
        for number, line in enumerate(handle, 1):
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            entry = ""
            if len(fields) < 3 or fields[0] != "-":
                raise InputError(f"{path}: cannot read component entry {number} of COMPONENTS")
            name = fields[1].replace("\\", "")
            if name in cells:
                raise InputError(f"{path}: component {name} appears twice")
            cells[name] = fields[2]
        else:
            raise InputError(f"{path}: no END COMPONENTS")
    if entry.strip():
        raise InputError(f"{path}: unfinished entry before END COMPONENTS")
    if len(cells) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, the section holds {len(cells)}")
    return cells


def read_layout(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_netlist(path)
    raise InputError(f"{path}: neither a DEF (.def) nor a netlist (.v)")


def prefix(name):
    return re.sub(r"[\d_]+$", "", re.split(r"\d", name, maxsplit=1)[0]) or name


def classify(name, master, synth):
    for class_name, pattern, _ in CLASS_PATTERNS:
        if pattern is None:
            # Tie cells take the name of the load they were split for
            base = re.sub(r"_\d+$", "", name)
            if master.startswith("TIE") and base != name and base in synth:
                return class_name
        elif pattern.match(name):
            return class_name
    return None


def family(master):
    match = STANDARD_CELL.match(master)
    return match.group("base") if match else master


def change_kind(before, after):
    old, new = STANDARD_CELL.match(before), STANDARD_CELL.match(after)
    if not old or not new:
        return "other"
    if old.group("base").startswith("DFFHQN") and new.group("base").startswith("SDFH"):
        return "scan flop swap"
    if old.group("base") != new.group("base"):
        return "function or family"
    if old.group("size") != new.group("size"):
        return "drive"
    return "threshold voltage"


def compare(synth, layout):
    """Counts of one layout against the synthesized netlist."""
    result = {
        "classes": Counter(),
        "masters": defaultdict(Counter),
        "unclassified": defaultdict(list),
        "taps": 0,
        "fill": 0,
        "macros": 0,
        "cells": 0,
        "removed": Counter(),
        "changed": Counter(),
    }
    for name, master in layout.items():
        if name in synth:
            if STANDARD_CELL.match(synth[name]):
                result["cells"] += 1
                if master != synth[name]:
                    result["changed"][change_kind(synth[name], master)] += 1
            else:
                result["macros"] += 1
            continue
        if TAPS.match(name) and PHYSICAL.match(master):
            result["taps"] += 1
            continue
        if FILL.match(name) and PHYSICAL.match(master):
            result["fill"] += 1
            continue
        if not STANDARD_CELL.match(master):
            result["unclassified"][prefix(name)].append(f"{name} ({master})")
            continue
        result["cells"] += 1
        class_name = classify(name, master, synth)
        if class_name is None:
            result["unclassified"][prefix(name)].append(name)
            continue
        result["classes"][class_name] += 1
        result["masters"][class_name][family(master)] += 1
    for name, master in synth.items():
        if name not in layout and STANDARD_CELL.match(master):
            result["removed"][family(master)] += 1
    return result


def table(rows, header, text_columns=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column in text_columns else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def report(synth, stages):
    synth_cells = sum(1 for master in synth.values() if STANDARD_CELL.match(master))
    names = list(stages)
    results = {stage: compare(synth, cells) for stage, cells in stages.items()}

    rows = []
    for class_name, _, step in CLASS_PATTERNS:
        counts = [results[stage]["classes"][class_name] for stage in names]
        rows.append([class_name] + [number(count) for count in counts] + [step])
    rows.append(["added, all classes"] + [number(sum(results[stage]["classes"].values())) for stage in names] + [""])
    rows.append(["removed from synthesis"] + [number(-sum(results[stage]["removed"].values())) for stage in names]
                + ["buffers dropped by placement and repair_timing, rebuilt logic, shared tie cells"])
    rows.append(["placed cells"] + [number(results[stage]["cells"]) for stage in names]
                + [f"synthesis {number(synth_cells)}, macros apart"])
    rows.append(["taps (not counted)"] + [number(results[stage]["taps"]) for stage in names] + ["tapcell (floorplan)"])
    rows.append(["fill (not counted)"] + [number(results[stage]["fill"]) for stage in names]
                + ["filler_placement (routing, finishing)"])
    print(table(rows, ["class"] + names + ["step"], (0, len(names) + 1)))

    print()
    kinds = ["scan flop swap", "threshold voltage", "drive", "function or family", "other"]
    rows = [[kind] + [number(results[stage]["changed"][kind]) for stage in names] for kind in kinds]
    print(table(rows, ["synthesized cells with another master"] + names))

    print()
    for stage in names:
        parts = []
        for class_name, _, _ in CLASS_PATTERNS:
            masters = results[stage]["masters"][class_name]
            if masters:
                parts.append(f"  {class_name}: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
        removed = results[stage]["removed"]
        print(f"masters at {stage}:")
        print("\n".join(parts))
        print("  removed: " + ", ".join(f"{master} {count}" for master, count in removed.most_common(8)))

    failed = False
    for stage in names:
        result = results[stage]
        for name_prefix, examples in sorted(result["unclassified"].items()):
            print(f"FAIL  {stage}: {len(examples)} added cells of unknown prefix '{name_prefix}', "
                  f"such as {examples[0]}")
            failed = True
        balance = synth_cells - sum(result["removed"].values()) + sum(result["classes"].values())
        if not result["unclassified"] and balance != result["cells"]:
            print(f"FAIL  {stage}: synthesis, removals and additions give {balance}, the layout has {result['cells']}")
            failed = True
        if result["macros"] != sum(1 for master in synth.values() if not STANDARD_CELL.match(master)):
            print(f"FAIL  {stage}: {result['macros']} macros, synthesis has another count")
            failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="synthesized gate netlist")
    parser.add_argument("layouts", nargs="+", metavar="STAGE=FILE", help="placed or routed DEF, or netlist")
    args = parser.parse_args()

    try:
        synth = read_netlist(args.synth)
        stages = {}
        for item in args.layouts:
            stage, separator, path = item.partition("=")
            if not separator or not stage or not path:
                raise InputError(f"'{item}' is not STAGE=FILE")
            stages[stage] = read_layout(path)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1
    return 1 if report(synth, stages) else 0


if __name__ == "__main__":
    sys.exit(main())
