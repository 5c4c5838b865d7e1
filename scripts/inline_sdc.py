#!/usr/bin/env python3
"""Write one mode's constraints as a single file for the hand-off.

Each line that sources a file beside the script, as
    source [file join [file dirname [info script]] NAME.sdc]
is replaced by that file's lines, between comments that name it, to any
depth. Other source lines (the sign-off command's port budget helper) stay
as they are. A sourced file that is missing, or a file that sources itself
through others, stops the script with an error.
"""

import argparse
import os
import re
import sys

LOCAL = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([\w.]+)\]\s*$")


def inline(path, stack):
    if path in stack:
        sys.exit(f"inline_sdc: {path} sources itself through {' -> '.join(stack)}")
    if not os.path.isfile(path):
        sys.exit(f"inline_sdc: {path} is missing" + (f", sourced by {stack[-1]}" if stack else ""))
    lines = []
    for line in open(path).read().splitlines():
        match = LOCAL.match(line)
        if match:
            name = os.path.join(os.path.dirname(path), match.group(1))
            lines.append(f"# begin {os.path.basename(name)}")
            lines.extend(inline(name, stack + [path]))
            lines.append(f"# end {os.path.basename(name)}")
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="constraints of one mode")
    args = parser.parse_args()
    print(f"# {os.path.basename(args.sdc)} with its sourced files inlined by scripts/inline_sdc.py")
    print("\n".join(inline(args.sdc, [])))


if __name__ == "__main__":
    main()
