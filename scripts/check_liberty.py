#!/usr/bin/env python3
"""Port arcs of a block's Liberty model against the block's own timing at the same corner.

The own timing is the report of port_timing.tcl on the routed layout: setup and
hold at each input against the clock port, clock-to-output and input-to-output
delays, and the clock latency at the registers. Every port of either side must
be on the other, with the same arcs, each within 1% or 0.5 ps. Exits 1 on any
difference.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CONSTRAINTS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"max_clock_tree_path": "tree_max", "min_clock_tree_path": "tree_min"}
NOT_COMPARED = {"min_pulse_width", "minimum_period"}
CLASSES = [
    ("setup", "setup arcs"), ("hold", "hold arcs"), ("late", "clock-to-output arcs, late"),
    ("early", "clock-to-output arcs, early"), ("comb_late", "input-to-output arcs, late"),
    ("comb_early", "input-to-output arcs, early"), ("tree_max", "clock tree paths, late"),
    ("tree_min", "clock tree paths, early"),
]

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces near token {position}")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attributes.setdefault(token, []).append(value)
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
            position = end
            continue
        raise SystemExit(f"{path}: cannot read '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise SystemExit(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated beyond the ends as a timer does."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(library, table, point):
    """A table at the point given by variable name, with the template's axes."""
    template_name = table.args[0] if table.args else "scalar"
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if template_name == "scalar":
        return rows[0][0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    if template_name not in templates:
        raise SystemExit(f"no template {template_name}")
    template = templates[template_name]
    variables = [template.attributes[f"variable_{axis}"][0] for axis in (1, 2)
                 if f"variable_{axis}" in template.attributes]
    axes = [numbers(table.attributes[f"index_{axis}"][0][0]) if f"index_{axis}" in table.attributes
            else numbers(template.attributes[f"index_{axis}"][0][0]) for axis in range(1, len(variables) + 1)]
    for variable in variables:
        if variable not in point:
            raise SystemExit(f"template {template_name}: no value for {variable}")
    if len(variables) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0], flat, point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def liberty_arcs(path, loads):
    """Ports with their direction, and arcs by port as {(kind, related, clock edge, data edge): ps}."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    unit = library.attributes.get("time_unit", ["1ps"])[0]
    if unit != "1ps":
        raise SystemExit(f"{path}: time unit {unit}, the check reads ps")
    ports = {}
    arcs = {}
    skipped = []
    unknown = []
    for pg_pin in cell.find("pg_pin"):
        ports[pg_pin.args[0]] = pg_pin.attributes.get("pg_type", ["supply"])[0]
    pins = [(pin, "?") for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        pins += [(pin, bus.attributes.get("direction", ["?"])[0]) for pin in bus.find("pin")]
        if bus.find("timing"):
            unknown.append(f"bus {bus.args[0]} timing")
    for pin, direction in pins:
        name = pin.args[0]
        ports[name] = pin.attributes.get("direction", [direction])[0]
        found = arcs.setdefault(name, {})
        capacitance = float(pin.attributes.get("capacitance", ["0"])[0])
        load = loads.get(name, capacitance)
        seen_late = set()
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", [name])[0]
            early = "sdf_cond" in timing.attributes
            tables = {table.kind: table for table in timing.groups}
            if kind in NOT_COMPARED:
                skipped.append(f"{name} {kind}")
                continue
            if kind in CONSTRAINTS:
                check, clock_edge = CONSTRAINTS[kind]
                for table_kind, data_edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_kind in tables:
                        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                        found[(check, related, clock_edge, data_edge)] = table_value(library, tables[table_kind], point)
                continue
            if kind in EDGES or kind == "combinational":
                if kind in EDGES:
                    arc, clock_edge = ("early" if early else "late"), EDGES[kind]
                else:
                    arc, clock_edge = ("comb_early" if early else "comb_late"), "-"
                if not early:
                    if (related, kind) in seen_late:
                        raise SystemExit(f"{path}: {name} has two late groups from {related}")
                    seen_late.add((related, kind))
                for table_kind, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                        found[(arc, related, clock_edge, data_edge)] = table_value(library, tables[table_kind], point)
                continue
            if kind in TREES:
                for table_kind, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        point = {"input_net_transition": 0.0}
                        found[(TREES[kind], name, "-", data_edge)] = table_value(library, tables[table_kind], point)
                continue
            unknown.append(f"{name} {kind}")
    return ports, arcs, skipped, unknown


def own_arcs(path):
    """Ports, arcs and loads from the report of port_timing.tcl, and the exceptions it met."""
    ports, arcs, loads, exceptions = {}, {}, {}, {}

    def keep(port, key, value, larger=True):
        found = arcs.setdefault(port, {})
        if key not in found or (value > found[key]) == larger:
            found[key] = value

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            try:
                if record == "port":
                    ports[fields[1]] = fields[2]
                    arcs.setdefault(fields[1], {})
                elif record == "input":
                    (_, port, data_edge, delay, _, capture, clock_edge, _, arrival, required,
                     edge_time, uncertainty, exception) = fields
                    check = "setup" if delay == "max" else "hold"
                    if exception != "-":
                        exceptions.setdefault(port, set()).add((check, data_edge))
                        continue
                    arrival, required = float(arrival), float(required)
                    edge_time, uncertainty = float(edge_time), float(uncertainty)
                    if check == "setup":
                        value = arrival - required + edge_time + uncertainty
                    else:
                        value = required - arrival - edge_time - uncertainty
                    keep(port, (check, capture, clock_edge, data_edge), value)
                elif record == "output":
                    _, port, clock, clock_edge, load, rise_early, rise_late, fall_early, fall_late = fields
                    loads[port] = float(load)
                    for arc, data_edge, value in (("early", "rise", rise_early), ("late", "rise", rise_late),
                                                  ("early", "fall", fall_early), ("late", "fall", fall_late)):
                        if value != "---":
                            keep(port, (arc, clock, clock_edge, data_edge), float(value), arc == "late")
                elif record == "combinational":
                    _, port, source, data_edge, load, early, late = fields
                    loads[port] = float(load)
                    keep(port, ("comb_early", source, "-", data_edge), float(early), False)
                    keep(port, ("comb_late", source, "-", data_edge), float(late))
                elif record == "clock":
                    _, port, _, data_edge, early, late = fields
                    keep(port, ("tree_min", port, "-", data_edge), float(early), False)
                    keep(port, ("tree_max", port, "-", data_edge), float(late))
                else:
                    raise ValueError(f"record {record}")
            except ValueError as error:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if not ports:
        raise SystemExit(f"{path}: no ports")
    return ports, arcs, loads, exceptions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="report of port_timing.tcl at the same corner and mode")
    parser.add_argument("--exception-port", action="append", default=[],
                        help="input whose paths the constraints time under a path exception, which the model leaves out")
    parser.add_argument("--share", type=float, default=0.01, help="allowed difference as a share of the value")
    parser.add_argument("--floor", type=float, default=0.5, help="allowed difference in ps")
    parser.add_argument("--hold-pessimism", type=float, default=0.0,
                        help="ps by which a hold arc of the Liberty may exceed the block's, on the safe side")
    args = parser.parse_args()

    own_ports, own, loads, exceptions = own_arcs(args.ports)
    lib_ports, lib, skipped, unknown = liberty_arcs(args.liberty, loads)
    print(f"{args.liberty} against {args.ports}")

    # Ports on both sides
    missing = sorted(set(own_ports) - set(lib_ports))
    extra = sorted(set(lib_ports) - set(own_ports))
    turned = sorted(port for port in set(own_ports) & set(lib_ports)
                    if own_ports[port] in ("input", "output") and own_ports[port] != lib_ports[port])
    report("ports", not missing and not extra and not turned,
           f"{len(own_ports)} in the block, {len(lib_ports)} in the Liberty, {len(missing)} missing from the Liberty "
           f"{missing[:3]}, {len(extra)} extra {extra[:3]}, {len(turned)} with another direction {turned[:3]}")
    report("timing types", not unknown, f"{len(unknown)} not known to the check {unknown[:3]}")

    # Exceptions: the model times those paths as plain checks, so their arcs are listed, not compared
    named = set(args.exception_port)
    unnamed = sorted(set(exceptions) - named)
    idle = sorted(named - set(exceptions))
    report("path exceptions", not unnamed and not idle,
           f"{len(exceptions)} inputs timed under an exception {sorted(exceptions)}, {len(unnamed)} not named "
           f"{unnamed[:3]}, {len(idle)} named without one {idle[:3]}")
    excepted = {}
    for port, kinds in exceptions.items():
        for key in list(lib.get(port, {})):
            if (key[0], key[3]) in kinds and key not in own.get(port, {}):
                excepted[(port, key)] = lib[port].pop(key)
    for (port, key), value in sorted(excepted.items()):
        print(f"NOTE  {port} {key[0]} {key[3]} to {key[1]}: {value:.2f} ps in the Liberty, "
              f"timed in the block under a path exception instead")

    # Arc sets, port by port
    lost, added = [], []
    for port in sorted(set(own_ports) & set(lib_ports)):
        for key in sorted(set(own.get(port, {})) - set(lib.get(port, {}))):
            lost.append(f"{port} {' '.join(key)}")
        for key in sorted(set(lib.get(port, {})) - set(own.get(port, {}))):
            added.append(f"{port} {' '.join(key)}")
    report("arcs", not lost and not added,
           f"{len(lost)} arcs of the block missing from the Liberty {lost[:3]}, "
           f"{len(added)} in the Liberty only {added[:3]}")
    bare = sorted(port for port in own_ports if own_ports[port] in ("input", "output")
                  and not own.get(port) and not lib.get(port, {}) and port not in exceptions)
    print(f"NOTE  {len(bare)} ports without arcs on either side {bare[:6]}")
    if skipped:
        print(f"NOTE  not compared: {', '.join(skipped)}")

    # Values
    for arc_class, title in CLASSES:
        count, far, safe, worst, worst_at = 0, [], [], 0.0, "-"
        for port in sorted(set(own) & set(lib)):
            for key, value in own[port].items():
                if key[0] != arc_class or key not in lib[port]:
                    continue
                count += 1
                difference = lib[port][key] - value
                if abs(difference) > abs(worst):
                    worst, worst_at = difference, f"{port} {key[3]}"
                if abs(difference) <= max(args.floor, args.share * abs(value)):
                    continue
                if arc_class == "hold" and 0 < difference <= args.hold_pessimism:
                    safe.append(port)
                else:
                    far.append(f"{port} {key[3]} {lib[port][key]:.2f} for {value:.2f}")
        if count == 0:
            continue
        report(title, not far, f"{count} compared, {len(far)} differ by more than {args.share:.0%} or "
               f"{args.floor} ps {far[:3]}, largest difference {worst:+.2f} ps ({worst_at})")
        if safe:
            print(f"NOTE  {len(safe)} {title} of {len(set(safe))} ports exceed the block's by up to "
                  f"{args.hold_pessimism} ps, on the safe side {sorted(set(safe))[:4]}")

    print(f"{len(failures)} failed" if failures else "all Liberty checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
