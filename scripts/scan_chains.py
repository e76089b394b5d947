#!/usr/bin/env python3
"""Scan chain description of a stitched netlist, for test at the top.

Traces each chain from scan_in[i] to scan_out[i] through buffers and the
lockup latch, and writes a table of the chains and a list of their elements.
Exits 1 if a chain does not reach its own scan_out.
"""

import argparse
import os
import sys

from check_scan import Netlist, read_pin_directions, trace_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="kit platform folder, for the LEF pin directions")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--elements", required=True, help="element list to write, tab-separated")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_pin_directions(args.platform))
    ports = {}
    for chain in range(args.count):
        ports.setdefault(netlist.find(f"scan_out[{chain}]"), []).append(f"scan_out[{chain}]")

    rows = []
    elements = []
    broken = []
    for chain in range(args.count):
        chain_elements, end = trace_chain(netlist, chain, ports)
        if end != f"scan_out[{chain}]":
            broken.append(f"chain {chain}: {len(chain_elements)} elements, then {end}")
            continue
        segments = []
        latches = []
        for kind, name in chain_elements:
            clock = netlist.clock_root(netlist.pin(name, "CLK"))
            master = netlist.master(name)
            if kind == "latch":
                latches.append(f"{name} ({master}, {clock})")
            elif segments and segments[-1][0] == clock:
                segments[-1][1] += 1
            else:
                segments.append([clock, 1])
            elements.append((chain, kind, name, master, clock))
        flops = sum(kind == "flop" for kind, _ in chain_elements)
        domains = ", then ".join(f"{count} {clock}" for clock, count in segments)
        rows.append((str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", str(flops), domains,
                     "; ".join(latches) or "-", chain_elements[0][1], chain_elements[-1][1]))
    if broken:
        for line in broken:
            print(f"FAIL  {line}")
        return 1

    header = ("chain", "input", "output", "flops", "clock domains in shift order", "lockup latch",
              "first element", "last element")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(args.table, "w") as handle:
        handle.write(f"# Scan chains of {os.path.basename(args.netlist)}, traced from scan_in to scan_out\n")
        handle.write("# Each flop passes its bit on from QN, so a bit is inverted at every flop of the chain.\n")
        handle.write("# Shift mode: scan_en = 1, test_mode = 1, core_clk and fabric_clk in phase.\n")
        for row in [header] + rows:
            handle.write("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")

    with open(args.elements, "w") as handle:
        handle.write("chain\tposition\tkind\tinstance\tcell\tclock\n")
        order = {}
        for chain, kind, name, master, clock in elements:
            order[chain] = order.get(chain, -1) + 1
            handle.write(f"{chain}\t{order[chain]}\t{kind}\t{name}\t{master}\t{clock}\n")

    lengths = [int(row[3]) for row in rows]
    print(f"scan chains: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row[5] != '-' for row in rows)} with a lockup latch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
