#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of an ASAP7 gate netlist."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "wand", "wor", "assign", "parameter", "localparam", "defparam", "genvar",
}


class ParseError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end + 1
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise ParseError("unclosed block comment")
            position = end + 2
        elif text.startswith("(*", position) and not text.startswith("(*)", position):
            end = text.find("*)", position + 2)
            if end < 0:
                raise ParseError("unclosed attribute")
            position = end + 2
        elif char == "\\":
            end = position + 1
            while end < length and not text[end].isspace():
                end += 1
            tokens.append(text[position:end])
            position = end
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ParseError("unclosed string")
            tokens.append(text[position:end + 1])
            position = end + 1
        elif char == "`":
            raise ParseError("compiler directive in a gate netlist")
        elif char.isalnum() or char in "_$'":
            end = position + 1
            while end < length and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            tokens.append(text[position:end])
            position = end
        else:
            tokens.append(char)
            position += 1
    return tokens


def split_statements(tokens):
    statement = []
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth < 0:
                raise ParseError("unbalanced brackets")
        if token == ";" and depth == 0:
            yield statement
            statement = []
        elif token == "endmodule" and depth == 0:
            if statement:
                raise ParseError("statement without ';' before endmodule")
            yield [token]
        else:
            statement.append(token)
    if statement or depth:
        raise ParseError("text after the last statement")


def is_name(token):
    return bool(re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", token))


def skip_group(statement, index):
    depth = 0
    while index < len(statement):
        token = statement[index]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError("unbalanced brackets")


def parse_instance(statement):
    # CELL [#(...)] NAME [range] ( connections )
    if len(statement) < 4 or not is_name(statement[0]):
        raise ParseError("cannot read statement: " + " ".join(statement[:8]))
    index = 1
    if statement[index] == "#":
        if statement[index + 1] != "(":
            raise ParseError("bad parameter list after " + statement[0])
        index = skip_group(statement, index + 1)
    if index >= len(statement) or not is_name(statement[index]):
        raise ParseError("instance of %s has no name" % statement[0])
    index += 1
    if index < len(statement) and statement[index] == "[":
        index = skip_group(statement, index)
    if index >= len(statement) or statement[index] != "(":
        raise ParseError("instance of %s has no connections" % statement[0])
    if skip_group(statement, index) != len(statement):
        raise ParseError("text after the connections of " + statement[0])
    check_connections(statement[0], statement[index + 1:-1])
    return statement[0]


def check_connections(cell, tokens):
    items = [[]]
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == "," and depth == 0:
            items.append([])
        else:
            items[-1].append(token)
    for item in items:
        if item and item[0] == ".":
            if len(item) < 4 or not is_name(item[1]) or item[2] != "(" or skip_group(item, 2) != len(item):
                raise ParseError("bad pin connection in %s: %s" % (cell, " ".join(item)))


def parse(text):
    modules = {}
    current = None
    for statement in split_statements(tokenize(text)):
        head = statement[0] if statement else ""
        if head == "module":
            if current is not None:
                raise ParseError("module inside module " + current)
            if len(statement) < 2 or not is_name(statement[1]):
                raise ParseError("module without a name")
            current = statement[1]
            if current in modules:
                raise ParseError("module %s defined twice" % current)
            modules[current] = Counter()
        elif head == "endmodule":
            if current is None:
                raise ParseError("endmodule without module")
            current = None
        elif current is None:
            raise ParseError("statement outside a module: " + " ".join(statement[:8]))
        elif head in DECLARATIONS:
            continue
        else:
            modules[current][parse_instance(statement)] += 1
    if current is not None:
        raise ParseError("module %s has no endmodule" % current)
    if not modules:
        raise ParseError("no module")
    return modules


def flatten(modules, top):
    totals = Counter()
    memo = {}

    def leaf_cells(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise ParseError("module %s instantiates itself" % name)
        cells = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, inner in leaf_cells(cell, trail + (name,)).items():
                    cells[leaf] += inner * count
            else:
                cells[cell] += count
        memo[name] = cells
        return cells

    totals.update(leaf_cells(top, ()))
    return totals


def find_top(modules, top):
    if top:
        if top not in modules:
            raise ParseError("top module %s not found" % top)
        return top
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError("cannot tell the top among %s; give --top" % ", ".join(sorted(tops)))
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-percent", type=float, default=28.0)
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8", errors="strict") as handle:
            modules = parse(handle.read())
        top = find_top(modules, args.top)
        cells = flatten(modules, top)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print("check_vt: FAIL, cannot read %s: %s" % (args.netlist, error))
        return 2

    flavors = Counter()
    macros = Counter()
    physical = 0
    for cell, count in cells.items():
        match = CELL.match(cell)
        if match and PHYSICAL.match(match.group("base")):
            physical += count
        elif match:
            flavors[FLAVOR[match.group("vt")]] += count
        else:
            macros[cell] += count

    total = sum(flavors.values())
    if total == 0:
        print("check_vt: FAIL, %s holds no ASAP7 standard cell" % args.netlist)
        return 2
    share = 100.0 * flavors["SLVT"] / total

    print("top %s: %d standard cells, %d physical cells left out" % (top, total, physical))
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavors[flavor]:
            print("  %-4s %7d  %5.1f%%" % (flavor, flavors[flavor], 100.0 * flavors[flavor] / total))
    for cell, count in sorted(macros.items()):
        print("  macro %s x%d" % (cell, count))
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print("check_vt: %s, SLVT %.1f%% of cells (limit %.0f%%)" % (verdict, share, args.max_percent))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
