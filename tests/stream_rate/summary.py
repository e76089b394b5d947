#!/usr/bin/env python3
"""Stream rate over many round-0 orders.

Reads the logs of the testbench's workload run, one for each seed, and reports the lowest stream
rate over all orders: for each order the lower of its receive and send rates over reduce-scatter
round 0, as the workload run computes it. The first collective of a run is whole; each later order
is ended by an ABORT once its round 0 has been received and sent, with the peers' queues
interleaved (even tags) or round 0 first (odd tags). A log that lacks its pass line, its summary
line or one of its orders fails the check, as does any order below the floor.
"""
import argparse
import pathlib
import re
import sys

ORDER = re.compile(r"^round 0 of tag (\d+): rx (\d+) beats in (\d+) cycles, tx (\d+) beats in (\d+) cycles$")
SUMMARY = re.compile(r"^round 0 over (\d+) orders: lowest ([0-9.]+)% \(tag (\d+)\), (\d+) below 98%$")


def policy(tag):
    if tag == 1:
        return "first collective"
    return "peers interleaved" if tag % 2 == 0 else "round 0 first"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=pathlib.Path, help="folder with seed_N.log for each seed")
    parser.add_argument("--seeds", type=int, required=True)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--orders", type=int, required=True)
    parser.add_argument("--floor", type=float, default=98.0)
    args = parser.parse_args()

    problems = []
    rates = []
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        path = args.build / f"seed_{seed}.log"
        if not path.is_file():
            problems.append(f"seed {seed}: no log {path}")
            continue
        lines = path.read_text(errors="replace").splitlines()
        if not any(line.strip() == "BENCH PASS" for line in lines):
            problems.append(f"seed {seed}: the run did not pass (see {path})")
        tags = set()
        summary = None
        for line in lines:
            line = line.strip()
            match = ORDER.match(line)
            if match:
                tag, rx, rx_cycles, tx, tx_cycles = map(int, match.groups())
                if tag in tags:
                    problems.append(f"seed {seed}: tag {tag} reported twice")
                tags.add(tag)
                rx_rate = 100.0 * rx / rx_cycles
                tx_rate = 100.0 * tx / tx_cycles
                rates.append((min(rx_rate, tx_rate), seed, tag, rx_rate, tx_rate))
            elif line.startswith("round 0 of tag"):
                problems.append(f"seed {seed}: unparsed line: {line}")
            match = SUMMARY.match(line)
            if match:
                summary = int(match.group(1))
            elif line.startswith("round 0 over"):
                problems.append(f"seed {seed}: unparsed line: {line}")
        if summary != args.orders:
            problems.append(f"seed {seed}: summary of {summary} orders, expected {args.orders}")
        if tags != set(range(1, args.orders + 1)):
            problems.append(f"seed {seed}: {len(tags)} orders reported, expected tags 1 to {args.orders}")

    if rates:
        rates.sort()
        print(f"stream rate over {len(rates)} round-0 orders ({args.seeds} seeds from {args.first_seed}, "
              f"{args.orders} orders each): lowest {rates[0][0]:.1f}%")
        for name in ("first collective", "peers interleaved", "round 0 first"):
            group = [r for r in rates if policy(r[2]) == name]
            if group:
                below = sum(1 for r in group if r[0] < args.floor)
                print(f"  {name}: {len(group)} orders, lowest {group[0][0]:.1f}%, {below} below {args.floor:g}%")
        print("  lowest orders (seed, tag, receive %, send %):")
        for rate, seed, tag, rx_rate, tx_rate in rates[:5]:
            print(f"    seed {seed} tag {tag} ({policy(tag)}): {rate:.1f}% (rx {rx_rate:.1f}, tx {tx_rate:.1f})")
        for rate, seed, tag, rx_rate, tx_rate in rates:
            if rate < args.floor:
                problems.append(f"seed {seed} tag {tag}: {rate:.1f}% is below {args.floor:g}% "
                                f"(rx {rx_rate:.1f}, tx {tx_rate:.1f})")
    else:
        problems.append("no order was reported")

    for problem in problems:
        print(f"FAIL {problem}")
    print("STREAM RATE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
