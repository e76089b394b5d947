#!/usr/bin/env python3
"""Copy of a stitched netlist with one known scan fault, for the scan check and the shift test to fail on."""

import argparse
import csv
import re
import sys

FIRST_STAGE = re.compile(r"\.sync_q\[0\](\[\d+\])?\$")


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def statement(text, name):
    """Span of the instance statement of a cell name."""
    match = re.search(r"\n\s*\w+\s+" + re.escape(reference(name)) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(), match.end()


def connection(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} connection")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    body = re.sub(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", choices=["scan-input", "lockup", "end"], required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = {}
    with open(args.chains) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)

    if args.fault == "scan-input":
        # One flop in the middle of the chain takes its own output as scan input
        row = chains[args.chain][len(chains[args.chain]) // 2]
        name = row["instance"]
        text = reconnect(text, name, "SI", connection(text, name, "QN"))
        print(f"{name} takes its own output as scan input (chain {args.chain}, position {row['order']})")
    elif args.fault == "lockup":
        # The lockup latch is taken out and the fabric segment joined straight to the core flop
        rows = [row for chain in chains.values() for row in chain if row["cell"].startswith("DLL")]
        if not rows:
            sys.exit("no lockup latch in the chain list")
        latch = rows[0]["instance"]
        position = int(rows[0]["order"])
        follower = chains[int(rows[0]["chain"])][position + 1]["instance"]
        start, end = statement(text, latch)
        data = connection(text, latch, "D")
        text = text[:start] + text[end:]
        text = reconnect(text, follower, "SI", data)
        print(f"{latch} removed, {follower} takes its scan input from {data.strip()}")
    else:
        # The chain is cut after a synchronizer's first stage, which then drives scan_out
        rows = next((chain for chain in chains.values()
                     if any(FIRST_STAGE.search(row["instance"]) for row in chain[:-1])), None)
        if rows is None:
            sys.exit("no chain holds a synchronizer's first stage")
        index = next(i for i, row in enumerate(rows[:-1]) if FIRST_STAGE.search(row["instance"]))
        stage = rows[index]["instance"]
        follower = rows[index + 1]["instance"]
        chain = int(rows[0]["chain"])
        text = reconnect(text, follower, "SI", connection(text, follower, "QN"))
        text, count = re.subn(rf"assign scan_out\[{chain}\] = [^;]+;",
                              f"assign scan_out[{chain}] = {connection(text, stage, 'QN')};", text)
        if count != 1:
            sys.exit(f"no assign of scan_out[{chain}] in the netlist")
        print(f"chain {chain} cut after {stage}, which now drives scan_out[{chain}]")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
