#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat gate-level netlist.

Logic cells of every flavour are counted, clock tree, tie and repair cells included.
Fill, decap and tap cells are left out because they carry no logic, and the SRAM
macros because they have no threshold flavour. Any other cell fails the count.
"""

import argparse
import fnmatch
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = ("TAPCELL_*", "FILLER*", "DECAP*")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "specify", "initial", "always", "genvar"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


class NetlistError(Exception):
    pass


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = None
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"module\s+(\w+)", statement)
        if match:
            if module is not None:
                raise NetlistError(f"module {match.group(1)} follows module {module}: the netlist must be flat")
            module = match.group(1)
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {statement[:60]}")
        yield statement
    if module is None:
        raise NetlistError("no module")


def count_cells(text, macros):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    macro_count = 0
    for statement in statements(text):
        if statement.split(None, 1)[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:60]}")
        cell = match.group(1)
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL_ONLY):
            physical += 1
            continue
        flavour = STANDARD_CELL.match(cell)
        if flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            macro_count += 1
        else:
            raise NetlistError(f"cell {cell} is neither a standard cell nor a macro")
    return counts, physical, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=None,
                        help="cell pattern of a macro (default fakeram*)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            counts, physical, macro_count = count_cells(netlist.read(), args.macro or ["fakeram*"])
    except (OSError, NetlistError) as error:
        print(f"SLVT FAIL {args.netlist}: {error}")
        return 2

    cells = sum(counts.values())
    if cells == 0:
        print(f"SLVT FAIL {args.netlist}: no standard cells")
        return 2
    share = 100.0 * counts["SLVT"] / cells
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / cells:>6.1f}%")
    print(f"{'total':<8} {cells:>8}")
    print(f"left out: {physical} fill, decap and tap cells, {macro_count} macros")
    if share > args.limit:
        print(f"SLVT FAIL {share:.1f}% of {cells} cells, over {args.limit:g}%")
        return 1
    print(f"SLVT PASS {share:.1f}% of {cells} cells, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
