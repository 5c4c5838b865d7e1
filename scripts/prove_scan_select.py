#!/usr/bin/env python3
"""Scan select proof"""
# The functional and memory test modes hold scan_en at 0 and drop the hold
# check (and bound the setup) at every scan data pin. This proves, from each
# scan flip-flop's Liberty function, that with SE at 0 the next state never
# depends on SI, by evaluating the function for every input.

import argparse
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_cells(text, pattern):
    cells = {}
    starts = list(re.finditer(r"cell\s*\(\s*(\w+)\s*\)", text))
    for index, match in enumerate(starts):
        name = match.group(1)
        if not re.fullmatch(pattern, name):
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        state = re.search(r'next_state\s*:\s*"([^"]+)"', body)
        if not state:
            raise SystemExit(f"prove: {name} has no next_state")
        cells[name] = state.group(1)
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = python.replace("&", " and ").replace("|", " or ")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in values:
            raise SystemExit(f"prove: unknown input {name} in '{expression}'")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def independent_of_scan_data(expression):
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if "SE" not in inputs or "SI" not in inputs:
        raise SystemExit(f"prove: '{expression}' does not name SE and SI")
    others = [name for name in inputs if name not in ("SE", "SI")]
    for combination in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, combination))
        values["SE"] = False
        results = {evaluate(expression, {**values, "SI": data}) for data in (False, True)}
        if len(results) != 1:
            return values
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--cells", default=r"SDF\w+")
    args = parser.parse_args()

    # Check every scan cell of every library
    proved = 0
    for path in args.liberty:
        cells = scan_cells(read_text(path), args.cells)
        if not cells:
            print(f"prove: no cell matching {args.cells} in {path}")
            return 1
        for name, expression in sorted(cells.items()):
            witness = independent_of_scan_data(expression)
            if witness is not None:
                print(f"FAIL {name}: next state '{expression}' depends on SI with SE 0 at {witness}")
                return 1
            proved += 1
    print(f"PASS: {proved} scan cells ignore SI while SE is 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
