#!/usr/bin/env python3
"""Routed layout gate: router markers and slack, unless the pending list names them."""

import argparse
import re
import sys


def pending_rows(path, top):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split()[0])
    return [row for row in rows if row.startswith(f"{top}:") or row.startswith("router:")]


def listed(rows, top, check):
    return [row for row in rows if row.startswith(f"{top}:{check}:") or row == f"{top}:{check}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="router check report")
    parser.add_argument("--summary", required=True, help="slack summary of the route stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    rows = pending_rows(args.pending, args.top)
    failures = 0

    with open(args.markers) as handle:
        markers = len(re.findall(r"^violation type:", handle.read(), re.M))
    # The router's own check also counts faults that sign-off's routing check
    # leaves out, such as ports against the notch; the project lists those as
    # router:markers, since sign-off wants no row for an item that passes.
    routing_rows = listed(rows, args.top, "routing") + [row for row in rows if row == "router:markers"]
    if markers == 0:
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
    for kind in ("setup", "hold"):
        if kind not in slacks:
            print(f"FAIL  {kind} slack: not in {args.summary}")
            failures += 1
            continue
        slack = slacks[kind]
        # A sign-off row of the same kind, or a project row router:setup or
        # router:hold where the router's extraction misses and sign-off passes
        slack_rows = [row for row in listed(rows, args.top, "slack")
                      if row.count(":") < 2 or row.split(":")[2].startswith(kind)]
        slack_rows += [row for row in rows if row == f"router:{kind}"]
        if slack >= 0:
            print(f"PASS  {kind} slack: {slack:+.1f} ps")
        elif slack_rows:
            print(f"OPEN  {kind} slack: {slack:+.1f} ps, listed as {', '.join(slack_rows)}")
        else:
            print(f"FAIL  {kind} slack: {slack:+.1f} ps, not in the pending list")
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
