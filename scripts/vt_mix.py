#!/usr/bin/env python3
"""Threshold voltage mix of the standard cells in a DEF or a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_LIMIT_PERCENT = 25.0


class CheckError(Exception):
    pass


def def_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: component not parsed: {statement.strip()[:80]!r}")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)} but lists {len(masters)}")
    return masters


def netlist_cells(path):
    """Masters of the cells in the first module of a structural netlist."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not module:
        raise CheckError(f"{path} holds no module")
    masters = []
    statements = module.group(1).split(";")
    for statement in statements[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        cell = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not cell:
            raise CheckError(f"{path}: statement not parsed: {' '.join(words)[:80]!r}")
        masters.append(cell.group(1))
    if not masters:
        raise CheckError(f"{path} holds no cell")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or structural Verilog (.v)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a macro, left out of the count")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PERCENT, help="SLVT share limit in percent")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    masters = def_components(path) if path.suffix == ".def" else netlist_cells(path)

    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for master in masters:
        match = CELL.match(master)
        if master in args.macro:
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical[master] += 1
        elif match:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            raise CheckError(f"{path}: master {master} has no threshold suffix and is not a listed macro")

    total = sum(flavours.values())
    if total == 0:
        raise CheckError(f"{path}: no standard cell to count")
    shares = {name: 100.0 * flavours[name] / total for name in FLAVOURS.values()}
    for name in FLAVOURS.values():
        print(f"{name:5} {flavours[name]:7d} {shares[name]:6.1f}%")
    left_out = [f"{count} {master}" for master, count in sorted((physical + macros).items())]
    print(f"left out: {', '.join(left_out) if left_out else 'nothing'}")

    summary = (f"{args.level}: SLVT {flavours['SLVT']} of {total} cells ({shares['SLVT']:.1f}%, limit {args.limit:g}%), "
               f"LVT {shares['LVT']:.1f}%, RVT {shares['RVT']:.1f}%, "
               f"left out {sum(physical.values())} tap, fill or decap cells and {sum(macros.values())} macros, from {path}")
    if shares["SLVT"] > args.limit:
        print(f"VT MIX FAIL {summary}")
        return 1
    print(f"VT MIX PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"VT MIX FAIL {error}")
        sys.exit(1)
