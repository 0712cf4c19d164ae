#!/usr/bin/env python3
"""Share of SLVT cells in a flat ASAP7 gate netlist."""

import argparse
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|supply0|supply1)\b")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.DOTALL)
MODULE = re.compile(r"^module\s+(" + IDENTIFIER + r")\s*(\(.*\))?$", re.DOTALL)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)


def read_cells(path, macros):
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())

    modules = []
    cells = Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue

        module = MODULE.match(statement)
        if module:
            modules.append(module.group(1))
            continue
        if DECLARATION.match(statement):
            continue

        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"unparsed statement: {statement[:80]!r}")
        cell = instance.group(1)
        if not CELL_NAME.match(cell) and cell not in macros:
            raise NetlistError(f"cell {cell} is neither an ASAP7 cell nor a listed macro")
        cells[cell] += 1

    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64", "fakeram7_64x28"])
    args = parser.parse_args()

    try:
        cells = read_cells(args.netlist, set(args.macro))
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"vt_share: {args.netlist}: {error}", file=sys.stderr)
        return 2

    # Count logic cells only; taps, fillers and decaps carry no function
    flavours = Counter()
    for cell, count in cells.items():
        match = CELL_NAME.match(cell)
        if match and not PHYSICAL.match(cell):
            flavours[match.group(1)] += count
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: {args.netlist}: no standard cells", file=sys.stderr)
        return 2

    share = 100.0 * flavours["SL"] / total
    macros = sum(count for cell, count in cells.items() if cell in args.macro)
    print(f"cells {total} (LVT {flavours['L']}, SLVT {flavours['SL']}, RVT {flavours['R']}), macros {macros}")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"SLVT share {share:.1f}% against at most {args.limit:g}%: {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
