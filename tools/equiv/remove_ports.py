#!/usr/bin/env python3
"""Netlist with some output ports made inner wires"""

import argparse
import re
import sys


def module_span(text, top):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if header is None:
        sys.exit(f"remove_ports: no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    if end is None:
        sys.exit(f"remove_ports: module {top} has no endmodule")
    return header.start(), end.start()


def remove_port(module, port):
    # Drop the name from the header list, with the comma before it
    open_paren = module.index("(")
    close_paren = module.index(");", open_paren)
    names = module[open_paren + 1:close_paren].split(",")
    found = [index for index, name in enumerate(names) if name.strip() == port]
    if len(found) != 1:
        sys.exit(f"remove_ports: {port} is {len(found)} times in the port list, expected once")
    del names[found[0]]
    if found[0] == 0 and names:
        names[0] = names[0].lstrip()
    module = module[:open_paren + 1] + ",".join(names) + module[close_paren:]

    # Declare it as a wire, so that every pin and assign on it stays connected
    declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    module, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", module)
    if count != 1:
        sys.exit(f"remove_ports: {count} output declarations of {port}, expected 1")
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = module_span(text, args.top)
    module = text[start:end]
    for port in args.port:
        module = remove_port(module, port)
        print(f"remove_ports: {args.top}.{port} is now an inner wire")
    with open(args.output, "w") as target:
        target.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    main()
