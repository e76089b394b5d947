#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in to scan_out and held against the chain list."""

import argparse
import csv
import glob
import os
import re
import sys

FIRST_STAGE = re.compile(r"\.sync_q\[0\](\[\d+\])?\$")
PASS_THROUGH = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True), "CKINV": ("A", "Y", True)}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def read_pin_directions(platform):
    """Direction of every pin of every cell in the kit's LEF files."""
    cells = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[name] = pins
    if not cells:
        raise SystemExit(f"no LEF cells under {platform}/lef")
    return cells


def plain_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """Instances, pin connections and port aliases of a flat netlist."""

    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}
        self.alias = {}
        modules = re.findall(r"^\s*module\b", text, re.M)
        if len(modules) != 1:
            raise SystemExit(f"{path}: {len(modules)} modules, a flat netlist has one")
        for statement in re.split(r";(?=\s)", text):
            statement = statement.strip()
            assign = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", statement)
            if assign:
                self._join(plain_name(assign.group(1)), plain_name(assign.group(2)))
                continue
            head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not head or head.group(1) not in cells:
                continue
            master, name, body = head.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = plain_name(net)
            self.instances[plain_name(name)] = (master, pins)
        if not self.instances:
            raise SystemExit(f"{path}: no kit cells found")
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if cells[master].get(pin, "INPUT") == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.find(net) if net is not None else None

    def pass_through(self, name):
        master = self.master(name)
        for prefix, kind in PASS_THROUGH.items():
            if master.startswith(prefix):
                return kind
        return None

    def source(self, net):
        """Port or cell output behind a net, through buffers and inverters, with the inversion count."""
        inversions = 0
        for _ in range(1000):
            if net not in self.driver:
                return net, inversions
            name, pin = self.driver[net]
            kind = self.pass_through(name)
            if kind is None:
                return f"{name}/{pin}", inversions
            net = self.pin(name, kind[0])
            inversions += kind[2]
        return None, inversions

    def clock_root(self, net):
        """Clock port behind a clock pin's net, through clock gates, buffers and inverters."""
        for _ in range(1000):
            root, _ = self.source(net)
            if root is None or "/" not in root:
                return root
            name, pin = root.split("/")
            if not self.master(name).startswith("ICG") or pin != "GCLK":
                return root
            net = self.pin(name, "CLK")
        return None

    def scan_successors(self, net, ports):
        """Scan inputs, lockup latches and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in ports.get(net, []):
                found.append(("port", port, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                kind = self.pass_through(name)
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", name, inversions))
                elif kind and pin == kind[0]:
                    output = self.pin(name, kind[1])
                    if output is not None:
                        pending.append((output, inversions + kind[2]))
        return found


def trace_chain(netlist, chain, ports):
    """Elements from scan_in[chain] to the port where the walk ends."""
    elements = []
    seen = set()
    net = netlist.find(f"scan_in[{chain}]")
    while True:
        successors = netlist.scan_successors(net, ports)
        if len(successors) != 1:
            names = [name for _, name, _ in successors][:4]
            return elements, f"{len(successors)} scan successors after {elements[-1][1] if elements else 'the port'} {names}"
        kind, name, inversions = successors[0]
        if inversions % 2:
            return elements, f"{inversions} inverters in the scan path into {name}"
        if kind == "port":
            return elements, name
        if name in seen:
            return elements, f"loop back to {name}"
        seen.add(name)
        elements.append((kind, name))
        net = netlist.pin(name, "QN" if kind == "flop" else "Q")
        if net is None:
            return elements, f"{name} has no scan output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--platform", required=True, help="kit platform folder, for the LEF pin directions")
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    parser.add_argument("--balance", type=float, default=0.01, help="longest chain over shortest, less one")
    parser.add_argument("--fabric-clock", default="fabric_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    cells = read_pin_directions(args.platform)
    netlist = Netlist(args.netlist, cells)

    ports = {}
    for port in [f"scan_out[{chain}]" for chain in range(args.count)]:
        ports.setdefault(netlist.find(port), []).append(port)

    # Chains in the netlist
    chains = {}
    ends_ok = True
    for chain in range(args.count):
        elements, end = trace_chain(netlist, chain, ports)
        chains[chain] = elements
        if end != f"scan_out[{chain}]":
            ends_ok = False
            print(f"      chain {chain}: {len(elements)} elements, then {end}")
    report("chain count", ends_ok, f"{args.count} chains traced from scan_in to scan_out of the same index"
           if ends_ok else "some chains do not reach their own scan_out")

    # Lengths
    lengths = [sum(kind == "flop" for kind, _ in chains[chain]) for chain in range(args.count)]
    shortest, longest = min(lengths), max(lengths)
    balanced = shortest > 0 and longest <= shortest * (1.0 + args.balance)
    report("chain balance", balanced, f"{shortest} to {longest} flops, {args.balance:.0%} allowed ({lengths})")

    # Every scan flop on one chain
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDF")}
    on_chains = [name for chain in chains.values() for kind, name in chain if kind == "flop"]
    repeated = len(on_chains) - len(set(on_chains))
    missing = sorted(scan_flops - set(on_chains))
    report("scan flops", not missing and not repeated,
           f"{len(scan_flops)} scan flops, {len(missing)} on no chain {missing[:3]}, {repeated} on two")
    plain = sorted(name for name, (master, _) in netlist.instances.items()
                   if re.match(r"DFF[HL]Q", master))
    cleared = sum(master.startswith("DFFASR") for master, _ in netlist.instances.values())
    report("plain flops", not plain, f"{len(plain)} flops without scan {plain[:3]}, "
           f"{cleared} with an asynchronous clear kept off the chains")

    # Scan enables
    enables = [(name, "SE") for name in scan_flops] + \
              [(name, "SE") for name, (master, _) in netlist.instances.items() if master.startswith("ICG")]
    astray = []
    for name, pin in enables:
        net = netlist.pin(name, pin)
        root, inversions = netlist.source(net) if net else (None, 0)
        if root != args.scan_enable or inversions % 2:
            astray.append(f"{name}/{pin}")
    report("scan enable", not astray, f"{len(enables) - len(astray)} of {len(enables)} SE pins on "
           f"{args.scan_enable} {astray[:3]}")

    # Clocks, lockup latches and the fabric segment
    roots = {}
    for chain in chains.values():
        for _, name in chain:
            roots[name] = netlist.clock_root(netlist.pin(name, "CLK"))
    segments = []
    crossings = []
    for chain, elements in chains.items():
        previous = None
        for index, (kind, name) in enumerate(elements):
            if kind == "latch":
                if previous is None or roots[name] != roots[previous]:
                    crossings.append(f"{name} not on the clock of the flop before it")
                continue
            if previous is not None and roots[name] != roots[previous]:
                latch = elements[index - 1]
                if latch[0] != "latch":
                    crossings.append(f"{roots[previous]} to {roots[name]} at {name} without a lockup latch")
            if roots[name] == args.fabric_clock and (previous is None or roots[previous] != args.fabric_clock):
                segments.append((chain, index))
            previous = name
    unknown = sorted({root for root in roots.values() if root is None or "/" in root})
    fabric_flops = sum(root == args.fabric_clock for root in roots.values())
    fabric_ok = len(segments) == 1 and segments[0][1] > 0 and not crossings and not unknown
    report("fabric segment", fabric_ok, f"{fabric_flops} {args.fabric_clock} flops in {len(segments)} segments "
           f"{segments}, {len(crossings)} clock changes without a latch {crossings[:2]}, unknown clocks {unknown[:3]}")

    # Chain ends
    bad_ends = [name for elements in chains.values() if elements
                for kind, name in elements[-1:] if FIRST_STAGE.search(name)]
    report("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage {bad_ends}")

    # The chain list against the netlist
    listed = {}
    with open(args.chains) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            listed.setdefault(int(row["chain"]), []).append((int(row["order"]), row["instance"], row["clock"]))
    differences = []
    for chain in range(args.count):
        rows = [(name, clock) for _, name, clock in sorted(listed.get(chain, []))]
        traced = [(name, roots.get(name)) for _, name in chains[chain]]
        if rows != traced:
            first = next((i for i, (a, b) in enumerate(zip(rows, traced)) if a != b), min(len(rows), len(traced)))
            differences.append(f"chain {chain} from position {first}")
    extra = sorted(set(listed) - set(range(args.count)))
    report("chain list", not differences and not extra,
           f"{args.chains} matches the netlist" if not differences and not extra
           else f"differs in {differences[:3]}, extra chains {extra}")

    print(f"{len(failures)} failed" if failures else "all scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
