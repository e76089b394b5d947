#!/usr/bin/env python3
"""Copy of a flat gate netlist with outputs turned into wires, or one gate flipped or left with open inputs."""

import argparse
import re
import sys

# Gates and their complements, pins unchanged
COMPLEMENT = {
    "BUF": "INVx2",
    "INV": "BUFx2",
    "AND2": "NAND2x1",
    "NAND2": "AND2x2",
    "OR2": "NOR2x1",
    "NOR2": "OR2x2",
    "XOR2": "XNOR2x1",
    "XNOR2": "XOR2x1",
}
CELL = re.compile(r"^(\s*)(([A-Z]+[0-9]?)[A-Za-z0-9]*?)_ASAP7_75t_(R|L|SL)(\s+)")


def take_off_ports(statements, names):
    found = set()
    out = []
    for text in statements:
        header = re.match(r"(.*?\bmodule\s+\w+\s*\()(.*)(\)\s*)$", text, re.S)
        if header:
            ports = [port.strip() for port in header.group(2).split(",")]
            kept = [port for port in ports if port not in names]
            text = header.group(1) + ",\n    ".join(kept) + header.group(3)
        else:
            match = re.match(r"(\s*)output(\s+(?:\[[^\]]+\]\s*)?)(\w+)\s*$", text)
            if match and match.group(3) in names:
                found.add(match.group(3))
                text = f"{match.group(1)}wire{match.group(2)}{match.group(3)}"
        out.append(text)
    missing = set(names) - found
    if missing:
        sys.exit(f"no output port {' '.join(sorted(missing))}")
    return out


def find_driver(statements, net):
    # The driver is the gate whose output pin Y is the net alone
    target = re.compile(r"\.Y\(\s*" + re.escape(net) + r"\s*\)")
    for index, text in enumerate(statements):
        if target.search(text):
            return index
    sys.exit(f"no gate drives {net}")


def flip_driver(statements, net):
    index = find_driver(statements, net)
    text = statements[index]
    match = CELL.match(text)
    if not match or match.group(3) not in COMPLEMENT:
        sys.exit(f"the driver of {net} is no gate with a complement: {text.strip()[:80]}")
    cell = f"{COMPLEMENT[match.group(3)]}_ASAP7_75t_{match.group(4)}"
    statements[index] = match.group(1) + cell + match.group(5) + text[match.end():]
    instance = text[match.end():].split()[0]
    print(f"flipped {instance}: {match.group(2)}_ASAP7_75t_{match.group(4)} to {cell}, driving {net}")
    return statements


def open_driver(statements, net):
    index = find_driver(statements, net)
    text, count = re.subn(r"\.(?!Y\()(\w+)\(\s*[^()]*?\s*\)", r".\1()", statements[index])
    if count == 0:
        sys.exit(f"the driver of {net} has no input")
    statements[index] = text
    print(f"left {count} input pins of {text.split()[1]} open, driving {net}")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that become plain wires")
    parser.add_argument("--flip-driver", help="net whose driving gate is replaced by its complement")
    parser.add_argument("--open-driver", help="net whose driving gate has its inputs left open")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"{args.netlist}: expected one flat module")

    # Netlists of the flow hold no string or comment with a semicolon
    statements = text.split(";")
    if args.remove_port:
        statements = take_off_ports(statements, set(args.remove_port))
    if args.flip_driver:
        statements = flip_driver(statements, args.flip_driver)
    if args.open_driver:
        statements = open_driver(statements, args.open_driver)

    with open(args.out, "w") as handle:
        handle.write(";".join(statements))


if __name__ == "__main__":
    main()
