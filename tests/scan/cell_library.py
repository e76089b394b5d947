#!/usr/bin/env python3
"""Run-time cell models for a netlist, from the kit's RVT models renamed for each threshold voltage."""

import argparse
import glob
import os
import re
import sys

VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--own", nargs="*", default=[], help="model files that replace kit cells of their names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    own = set()
    for path in args.own:
        with open(path) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    primitives = []
    modules = {}
    for path in sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as handle:
            text = handle.read()
        primitives += re.findall(r"`ifdef _udp_def_\w+\s*`else.*?`endif", text, re.S)
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)

    # Primitives are guarded by the kit's own defines, so repeats are harmless
    lines = ["`timescale 1ns/10ps", ""] + list(dict.fromkeys(primitives)) + [""]
    missing = []
    for cell in sorted(used - own):
        match = VT_SUFFIX.match(cell)
        if PHYSICAL.match(cell):
            lines.append(f"module {cell};\nendmodule\n")
        elif match and match.group(1) in modules:
            base, vt = match.groups()
            lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"no kit model for {len(missing)} cells: {' '.join(missing[:8])}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell library: {len(used - own)} kit cells from {args.kit}, {len(used & own)} from own models")


if __name__ == "__main__":
    main()
