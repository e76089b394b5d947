#!/usr/bin/env python3
"""Routed layout gate: router markers and slack against the figures of the pending list."""

import argparse
import re
import sys

# First number of a reason, with or without thousands separators; a sign or
# digit glued to a word (route-07) is not a figure
FIGURE = re.compile(r"(?<![\w.,-])([-+]?(?:\d{1,3}(?:,\d{3})+|\d+)(?:\.\d+)?)(?!\d|,\d)")


def pending_rows(path, top):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if key.startswith(f"{top}:") or key.startswith("router_"):
                if key in rows:
                    sys.exit(f"{path}: {key} is listed twice")
                rows[key] = reason.strip()
    return rows


def listed(rows, top, check):
    return [key for key in rows if key.startswith(f"{top}:{check}:") or key == f"{top}:{check}"]


def figure(reason, unit=""):
    match = FIGURE.search(reason)
    if not match:
        return None
    if unit and not reason[match.end():].lstrip().startswith(unit):
        return None
    return float(match.group(1).replace(",", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="router check report")
    parser.add_argument("--summary", required=True, help="slack summary of the route stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    rows = pending_rows(args.pending, args.top)
    failures = 0

    # Router markers
    # The router's own check also counts faults that sign-off's routing check
    # leaves out, such as ports against the notch. The project lists those as
    # router_markers with the count, since sign-off wants no row for an item
    # that passes. When that row is listed its figure is the limit. Sign-off's
    # routing rows state sign-off's own figures, so they cover any count, and
    # only while no router_markers row is listed.
    with open(args.markers) as handle:
        markers = len(re.findall(r"^violation type:", handle.read(), re.M))
    routing_rows = listed(rows, args.top, "routing")
    if "router_markers" in rows:
        limit = figure(rows["router_markers"])
        if limit is None or limit < 0 or limit != int(limit):
            print("FAIL  router markers: the router_markers row states no marker count")
            failures += 1
        elif markers > limit:
            print(f"FAIL  router markers: {markers}, more than the {int(limit)} of router_markers")
            failures += 1
        elif markers == 0:
            print("PASS  router markers: 0")
            print(f"NOTE  router_markers ({int(limit)}) has nothing left to cover and can go")
        else:
            print(f"OPEN  router markers: {markers}, within the {int(limit)} of router_markers")
    elif markers == 0:
        print("PASS  router markers: 0")
    elif routing_rows:
        print(f"OPEN  router markers: {markers}, listed as {', '.join(routing_rows)}")
    else:
        print(f"FAIL  router markers: {markers}, not in the pending list")
        failures += 1

    slacks = {}
    with open(args.summary) as handle:
        for line in handle:
            match = re.match(r"(setup|hold)\s+(-?[\d.]+)\s*$", line)
            if match:
                slacks[match.group(1)] = float(match.group(2))
            elif line.strip():
                sys.exit(f"{args.summary}: line not understood: {line.strip()}")

    # Slack
    # router_setup and router_hold give the router's extracted slack in ps
    # where sign-off passes, and a worse slack fails. Sign-off's slack rows
    # state sign-off's figures, not the router's, so one of the same kind
    # covers any miss, and only while the project row of that kind is absent.
    for kind in ("setup", "hold"):
        if kind not in slacks:
            print(f"FAIL  {kind} slack: not in {args.summary}")
            failures += 1
            continue
        slack = slacks[kind]
        key = f"router_{kind}"
        signoff_rows = [row for row in listed(rows, args.top, "slack")
                        if row.count(":") < 2 or row.split(":")[2].startswith(kind)]
        if key in rows:
            limit = figure(rows[key], "ps")
            if limit is None:
                print(f"FAIL  {kind} slack: the {key} row states no slack in ps")
                failures += 1
            elif slack < limit:
                print(f"FAIL  {kind} slack: {slack:+.1f} ps, worse than the {limit:+.1f} ps of {key}")
                failures += 1
            elif slack >= 0:
                print(f"PASS  {kind} slack: {slack:+.1f} ps")
                print(f"NOTE  {key} ({limit:+.1f} ps) has nothing left to cover and can go")
            else:
                print(f"OPEN  {kind} slack: {slack:+.1f} ps, within the {limit:+.1f} ps of {key}")
        elif slack >= 0:
            print(f"PASS  {kind} slack: {slack:+.1f} ps")
        elif signoff_rows:
            print(f"OPEN  {kind} slack: {slack:+.1f} ps, listed as {', '.join(signoff_rows)}")
        else:
            print(f"FAIL  {kind} slack: {slack:+.1f} ps, not in the pending list")
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
