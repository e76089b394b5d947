#!/usr/bin/env python3
"""Shape of the clock trees of a flat gate netlist.

From each clock port the nets are followed through buffers, inverters and
clock gates (ICG, CLK to GCLK) to the sinks: flop clock pins, latch enables
and SRAM clocks. For each clock the report gives the sinks, the cells of the
tree by master, the depth of each sink in cells from the port, the clock
gates on the way, and the fanout of the nets that reach sinks. Sign-off's
per-instance power (its power/instances.tsv), where given, adds the power of
the tree's cells.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<rest>.*)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
SINK_PINS = {"CLK", "clk", "CLKN"}


class InputError(Exception):
    pass


def read_netlist(path):
    """Instances (master, pins) and the loads of each net."""
    instances = {}
    loads = defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        text = handle.read()
    body = text.split(");", 1)[1] if text.startswith("module") else text
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule",
                                                        "module", "supply0", "supply1"):
            continue
        match = INSTANCE.match(statement.replace("\n", " "))
        if not match:
            continue
        name = match.group("name").lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group("rest"))}
        instances[name] = (match.group("master"), pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "rd_out", "CON", "SN", "H", "L"):
                continue
            loads[net].append((name, pin))
    return instances, loads


def walk(clock, instances, loads):
    """Tree cells with their depth, and sinks with depth and gates on the way."""
    tree = {}
    sinks = []
    leaf_fanout = []
    stack = [(clock, 0, 0)]
    seen = set()
    while stack:
        net, depth, gates = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        sink_count = 0
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if REPEATER.match(master) and pin == "A":
                tree[name] = (master, depth + 1)
                stack.append((pins.get("Y"), depth + 1, gates))
            elif GATE.match(master) and pin == "CLK":
                tree[name] = (master, depth + 1)
                stack.append((pins.get("GCLK"), depth + 1, gates + 1))
            elif pin in SINK_PINS:
                sinks.append((name, master, depth, gates))
                sink_count += 1
        if sink_count:
            leaf_fanout.append(sink_count)
    return tree, sinks, leaf_fanout


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{path}: not a per-instance power table")
        for fields in reader:
            power[fields[0].replace("\\", "")] = [float(value) for value in fields[2:]]
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk"])
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    args = parser.parse_args()
    try:
        instances, loads = read_netlist(args.netlist)
        power = read_power(args.power) if args.power else None
    except InputError as error:
        print(f"FAIL  {error}")
        return 1
    status = 0
    for clock in args.clocks:
        tree, sinks, fanout = walk(clock, instances, loads)
        if not sinks:
            print(f"FAIL  {clock}: no sinks reached")
            status = 1
            continue
        print(f"{clock}: {len(sinks):,} sinks, {len(tree):,} tree cells")
        kinds = Counter(master for _, master, _, _ in sinks)
        print("  sinks: " + ", ".join(f"{master} {count:,}" for master, count in kinds.most_common()))
        depth = Counter(d for _, _, d, _ in sinks)
        print("  cells from the port to a sink: " + ", ".join(f"{d}: {depth[d]:,}" for d in sorted(depth)))
        gates = Counter(g for _, _, _, g in sinks)
        print("  clock gates on the way: " + ", ".join(f"{g}: {gates[g]:,}" for g in sorted(gates)))
        gate_depth = Counter(d for name, (master, d) in tree.items() if GATE.match(master))
        if gate_depth:
            print("  clock gates by depth: " + ", ".join(f"{d}: {gate_depth[d]}" for d in sorted(gate_depth)))
        masters = Counter(master for master, _ in tree.values())
        print("  tree cells: " + ", ".join(f"{master} {count:,}" for master, count in sorted(masters.items())))
        by_level = defaultdict(Counter)
        for master, d in tree.values():
            by_level[d][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        for d in sorted(by_level):
            print(f"  level {d}: " + ", ".join(f"{m} {c}" for m, c in sorted(by_level[d].items())))
        fanout.sort()
        print(f"  sink nets: {len(fanout):,}, sinks per net median {fanout[len(fanout) // 2]}, "
              f"largest {fanout[-1]}, smallest {fanout[0]}")
        if power is not None:
            missing = [name for name in tree if name not in power]
            if missing:
                print(f"FAIL  {clock}: {len(missing)} tree cells without power, first {missing[0]}")
                status = 1
                continue
            parts = [sum(power[name][index] for name in tree) * 1e3 for index in range(4)]
            print(f"  tree power: internal {parts[0]:.2f}, switching {parts[1]:.2f}, leakage {parts[2]:.2f}, "
                  f"total {parts[3]:.2f} mW")
            sink_power = sum(power[name][3] for name, _, _, _ in sinks if name in power) * 1e3
            print(f"  sink cells' power (registers and SRAMs, all their pins): {sink_power:.2f} mW")
    return status


if __name__ == "__main__":
    sys.exit(main())
