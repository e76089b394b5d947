#!/usr/bin/env python3
"""Sign-off's power on the workload, by class of cell.

Reads the per-instance power that sign-off's power check writes
(power/instances.tsv of its run folder) and sums it by the classes of
count_inserted.py, with the synthesized cells split into registers, clock
gates and logic. The SRAM access power that the specification adds to the
SRAM models comes from the limits file. Sign-off's figure is the total; this
report only groups it.
"""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_inserted import InputError, STANDARD_CELL, classify, read_netlist  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CLASSES = ("clock trunk", "clock tree buffers", "fabric_clk delay chain")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def group_of(name, master, synth):
    if PHYSICAL.match(master):
        return "taps and fill"
    if not STANDARD_CELL.match(master):
        return "SRAM models"
    if name in synth or name.startswith("scan_lockup"):
        if REGISTER.match(master):
            return "registers"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if name in synth:
            return "synthesized logic"
    added = classify(name, master, synth)
    if added is None:
        raise InputError(f"{name} ({master}): neither synthesized nor of a known added class")
    if added in CLOCK_CLASSES:
        return "clock tree: " + added
    return "added: " + added


def read_instances(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or tuple(header[2:]) != COLUMNS:
            raise InputError(f"{path}: header is not instance, cell, {', '.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power value is not a number")
            rows.append((fields[0].replace("\\", ""), fields[1], values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def macro_access_mw(limits_path, masters):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{limits_path}: {error.strerror}")
    table = limits.get("power", {}).get("macro_mw", {})
    total = 0.0
    for master, count in masters.items():
        if master not in table:
            raise InputError(f"{limits_path}: no macro_mw for {master}")
        total += table[master] * count
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    args = parser.parse_args()
    try:
        synth = read_netlist(args.synth)
        rows = read_instances(args.instances)
        sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        counts = defaultdict(int)
        macros = defaultdict(int)
        for name, master, values in rows:
            group = group_of(name, master, synth)
            counts[group] += 1
            for index, value in enumerate(values):
                sums[group][index] += value
            if group == "SRAM models":
                macros[master] += 1
        access = macro_access_mw(args.limits, macros)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    order = ["SRAM models", "registers", "clock gates"] + ["clock tree: " + name for name in CLOCK_CLASSES]
    order += sorted(group for group in sums if group.startswith("added: "))
    order += ["synthesized logic", "taps and fill"]
    header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    lines = []
    total = [0.0, 0.0, 0.0, 0.0]
    cells = 0
    for group in order:
        if group not in sums:
            continue
        values = [value * 1e3 for value in sums[group]]
        total = [a + b for a, b in zip(total, values)]
        cells += counts[group]
        lines.append([group, f"{counts[group]:,}"] + [f"{value:.2f}" for value in values])
    lines.append(["SRAM access (specification)", "", "", "", "", f"{access:.2f}"])
    lines.append(["total", f"{cells:,}"] + [f"{value:.2f}" for value in total[:3]] + [f"{total[3] + access:.2f}"])
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    for index, row in enumerate([header] + lines):
        print("  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                        for column, text in enumerate(row)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
