#!/usr/bin/env python3
"""Standalone hand-off constraints against the committed ones, on the same routed layout and corner.

Reads two reports of endpoint_slack.tcl: one with the committed constraints,
one with the standalone file of the hand-off. Both must propagate every clock
and time the same endpoints. Paths from inputs must read the same slack within
0.5 ps. Outputs may read less slack in the standalone file, since a port
delay written as a number loses the clock reconvergence credit that the
reference register gave it, but by no more than the spread between that
register's early and late clock arrival, which the file states; they may
never read more. Exits 1 on any difference beyond that.
"""

import argparse
import re
import sys

TOLERANCE_PS = 0.5
REFERENCE = re.compile(r"reaches at ([-0-9.]+) ps early and ([-0-9.]+) ps late")


def read_report(path):
    ends = {}
    propagated = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# clocks propagated:"):
                propagated = dict(item.split("=") for item in line.split(":", 1)[1].split())
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("input", "output") or fields[1] not in ("setup", "hold"):
                sys.exit(f"{path}:{number}: cannot read: {line!r}")
            side, check, endpoint, slack, group = fields
            key = (side, check, endpoint)
            value = float(slack)
            # An endpoint in several path groups counts with its worst slack
            if key not in ends or value < ends[key][0]:
                ends[key] = (value, group)
    if propagated is None:
        sys.exit(f"{path}: no line that names the propagated clocks")
    if not ends:
        sys.exit(f"{path}: no endpoints")
    return propagated, ends


def spread(path):
    spreads = []
    with open(path) as handle:
        for line in handle:
            match = REFERENCE.search(line)
            if match:
                spreads.append(float(match.group(2)) - float(match.group(1)))
    if not spreads:
        sys.exit(f"{path}: no reference register with its early and late arrival")
    return max(spreads)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--committed", required=True, help="endpoint_slack.tcl report, committed constraints")
    parser.add_argument("--standalone", required=True, help="endpoint_slack.tcl report, standalone constraints")
    parser.add_argument("--sdc", required=True, help="the standalone constraints")
    parser.add_argument("--optimistic-endpoint", action="append", default=[],
                        help="an endpoint allowed more slack in the standalone file, printed with it")
    args = parser.parse_args()

    committed_clocks, committed = read_report(args.committed)
    standalone_clocks, standalone = read_report(args.standalone)
    bound = spread(args.sdc)
    failed = 0

    def item(ok, text):
        nonlocal failed
        print(("PASS  " if ok else "FAIL  ") + text)
        failed += not ok

    print(f"{args.standalone} against {args.committed}")
    for name, clocks in (("committed", committed_clocks), ("standalone", standalone_clocks)):
        idle = sorted(clock for clock, value in clocks.items() if value != "1")
        item(clocks and not idle, f"propagated clocks, {name}: {len(clocks) - len(idle)} of {len(clocks)}, "
             f"not propagated {idle}")

    missing = sorted(key for key in committed if key not in standalone)
    extra = sorted(key for key in standalone if key not in committed)
    item(not missing and not extra, f"endpoints: {len(committed)} with the committed constraints, "
         f"{len(missing)} missing from the standalone ones {[' '.join(k) for k in missing[:3]]}, "
         f"{len(extra)} extra {[' '.join(k) for k in extra[:3]]}")

    allowed = set(args.optimistic_endpoint)
    unused = set(allowed)
    for side in ("input", "output"):
        for check in ("setup", "hold"):
            keys = sorted(key for key in committed if key[:2] == (side, check) and key in standalone)
            if not keys:
                item(False, f"{side} {check}: no endpoints to compare")
                continue
            bad = []
            notes = []
            same = 0
            worst = (0.0, None)
            for key in keys:
                difference = standalone[key][0] - committed[key][0]
                endpoint = key[2]
                if abs(difference) <= TOLERANCE_PS:
                    same += 1
                elif difference > TOLERANCE_PS and endpoint in allowed:
                    notes.append(f"{endpoint} {difference:+.2f} ps")
                    unused.discard(endpoint)
                    continue
                low = -TOLERANCE_PS if side == "input" else -(bound + TOLERANCE_PS)
                if difference < low or difference > TOLERANCE_PS:
                    bad.append(f"{endpoint} {standalone[key][0]:.2f} for {committed[key][0]:.2f}")
                if difference < worst[0]:
                    worst = (difference, endpoint)
            rule = ("the same within 0.5 ps" if side == "input"
                    else f"no more slack, and at most {bound:.1f} ps less")
            item(not bad, f"{side} {check}: {len(keys)} endpoints, {same} the same within 0.5 ps, "
                 f"{len(bad)} outside the rule ({rule}) {bad[:3]}, most slack lost {worst[0]:.2f} ps"
                 + (f" ({worst[1]})" if worst[1] else ""))
            if notes:
                print(f"NOTE  {side} {check}: allowed more slack in the standalone file: {', '.join(notes)}")
    item(not unused, f"allowed endpoints: {len(allowed) - len(unused)} of {len(allowed)} found optimistic, "
         f"not found {sorted(unused)}")

    if failed:
        print(f"{failed} failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
