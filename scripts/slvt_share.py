#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CAP_PERCENT = 35.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}


class InputError(Exception):
    pass


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise InputError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
    if len(masters) != declared:
        raise InputError(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return Counter(masters)


def verilog_masters(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if statement:
                raise InputError("unterminated statement: " + " ".join(statement[:8]))
            current = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement[0] == "module":
            name = statement[1].lstrip("\\")
            if name in modules:
                raise InputError(f"module {name} defined twice")
            current = modules[name] = Counter()
        elif current is None:
            raise InputError("statement outside a module: " + " ".join(statement[:8]))
        elif statement[0] in DECLARATIONS:
            pass
        elif len(statement) >= 3 and statement[2] == "(":
            current[statement[0].lstrip("\\")] += 1
        elif len(statement) >= 3 and statement[1] == "#":
            current[statement[0].lstrip("\\")] += 1
        else:
            raise InputError("unparsed statement: " + " ".join(statement[:8]))
        statement = []
    if statement:
        raise InputError("text after the last statement: " + " ".join(statement[:8]))
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{len(tops)} top modules ({' '.join(tops)}), name one with --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"module {top} not found")
    print(f"slvt: counting below module {top}")

    # flatten the hierarchy below the top
    def flatten(name, depth):
        if depth > 64:
            raise InputError(f"hierarchy deeper than 64 levels at {name}")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return flatten(top, 0)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells in a netlist or DEF")
    parser.add_argument("input", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--top", help="top module of a netlist (default: the one module that no other instantiates)")
    arguments = parser.parse_args()

    path = Path(arguments.input)
    print(f"slvt: reading {path}")
    try:
        text = path.read_text()
        masters = def_masters(text) if path.suffix.lower() == ".def" else verilog_masters(text, arguments.top)
    except (OSError, UnicodeDecodeError, InputError, IndexError) as error:
        print(f"slvt: FAIL {path}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if not match:
            others[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[match.group(2)] += count
    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt: FAIL no standard cells found in {path}")
        return 1

    share = 100.0 * flavours["SL"] / cells
    print(f"slvt: {cells} cells: {flavours['R']} RVT, {flavours['L']} LVT, {flavours['SL']} SLVT")
    print(f"slvt: {physical} tap, filler and decap cells not counted")
    for master, count in sorted(others.items()):
        print(f"slvt: {count} instances of {master} not counted")
    verdict = "PASS" if share <= CAP_PERCENT else "FAIL"
    print(f"slvt: {verdict} SLVT share {share:.1f}% against the specification's cap of {CAP_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
