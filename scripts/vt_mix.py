#!/usr/bin/env python3
"""Threshold voltage mix"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verilog_masters(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            yield match.group(1)


def def_masters(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)
    raise ValueError("no COMPONENTS section")


def count(path):
    with open(path) as handle:
        lines = handle.readlines()
    masters = def_masters(lines) if path.endswith(".def") else verilog_masters(lines)
    counts = {name: 0 for name in FLAVOURS.values()}
    others = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            others += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description="Count the cells of ASAP7 netlists or DEF files by threshold voltage.")
    parser.add_argument("files", nargs="+", help="gate netlists (.v) or placed designs (.def)")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest share of SLVT cells, in percent")
    options = parser.parse_args()

    failed = False
    print(f"{'file':<48} {'LVT':>8} {'SLVT':>8} {'RVT':>8} {'SLVT %':>8}  macros and others")
    for path in options.files:
        try:
            counts, others = count(path)
        except (OSError, ValueError) as error:
            print(f"{path}: cannot count: {error}")
            failed = True
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"{path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "ok" if share <= options.max_slvt else f"FAIL, over {options.max_slvt:g}%"
        print(f"{path:<48} {counts['LVT']:>8} {counts['SLVT']:>8} {counts['RVT']:>8} {share:>7.1f}%  {others}  {verdict}")
        failed = failed or share > options.max_slvt
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
