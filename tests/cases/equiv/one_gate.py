#!/usr/bin/env python3
"""Netlist with one gate changed"""

import argparse
import re
import sys

# Each cell and the one that takes its place, with the same pins and the
# output inverted, so that the change shows at every reader
SWAPS = {
    "XOR2x2_ASAP7_75t_L": "XNOR2x2_ASAP7_75t_L",
    "XNOR2x2_ASAP7_75t_L": "XOR2x2_ASAP7_75t_L",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Swap the first instance of any cell in the table
    pattern = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(\s+)(\S+)(\s*\()", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"one_gate: no cell of {', '.join(SWAPS)} in {args.netlist}")
    cell = match.group(2)
    changed = match.group(1) + SWAPS[cell] + match.group(3) + match.group(4) + match.group(5)
    with open(args.output, "w") as target:
        target.write(text[:match.start()] + changed + text[match.end():])
    print(f"one_gate: {match.group(4)} changed from {cell} to {SWAPS[cell]} in {args.output}")


if __name__ == "__main__":
    main()
