#!/usr/bin/env python3
"""Write one mode's constraints as a single file for the hand-off.

Each line that sources a file beside the script, as
    source [file join [file dirname [info script]] NAME.sdc]
is replaced by that file's lines, between comments that name it, to any
depth. A sourced file that is missing, or a file that sources itself
through others, stops the script with an error.

With --resolved, the constraints no longer need the sign-off command's
port budget helper. The resolved file is the mode as written back by the
timer after it read the same constraints, with the helper, on the final
layout. Its -reference_pin of each clock replaces every at_mean_arrival
call, the line that sources the helper becomes set_propagated_clock, as
the helper propagates every clock once the tree is built, and a block
that only applies when a global variable is unset or true keeps its body.
Any other source line, helper call or global variable that is left stops
the script.
"""

import argparse
import os
import re
import sys

LOCAL = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([\w.]+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
UNSET_OR_TRUE = re.compile(r"^if \{!\[info exists (::\w+)\] \|\| \$\1\} \{$")
REFERENCE = re.compile(r"-clock \[get_clocks \{?(\w+)\}?\].*-reference_pin \[get_pins \{([^}]+)\}\]")
LEFTOVER = re.compile(r"^\s*source\s|at_mean_arrival|mean_clock_arrival|\$::|info exists ::")


def fail(message):
    sys.exit(f"inline_sdc: {message}")


def inline(path, stack):
    if path in stack:
        fail(f"{path} sources itself through {' -> '.join(stack)}")
    if not os.path.isfile(path):
        fail(f"{path} is missing" + (f", sourced by {stack[-1]}" if stack else ""))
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


def reference_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        match = REFERENCE.search(line)
        if not match:
            continue
        clock, pin = match.groups()
        if pins.setdefault(clock, pin) != pin:
            fail(f"{path}:{number}: {clock} counts from {pin} and from {pins[clock]}")
    return pins


def resolve(lines, pins, source):
    resolved = []
    block = None
    for number, line in enumerate(lines, 1):
        if block is not None:
            if line == "}":
                resolved.append(f"# end of the block for {block}")
                block = None
            else:
                resolved.append(line[2:] if line.startswith("  ") else line)
            continue
        match = UNSET_OR_TRUE.match(line)
        if match:
            block = match.group(1)
            resolved.append(f"# {block} is unset in sign-off, so this block applies")
            continue
        if HELPER.match(line):
            resolved.append("# Clocks propagated through the built tree")
            resolved.append("set_propagated_clock [all_clocks]")
            continue

        def pin_of(match):
            clock = match.group(1)
            if clock not in pins:
                fail(f"line {number}: {source} has no reference pin for {clock}")
            return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

        line = ARRIVAL.sub(pin_of, line)
        if LEFTOVER.search(line.split("#")[0]):
            fail(f"line {number} still needs more than the file: {line.strip()}")
        resolved.append(line)
    if block is not None:
        fail(f"the block for {block} has no end")
    return resolved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="constraints of one mode")
    parser.add_argument("--resolved", help="the same mode written back by the timer on the final layout")
    args = parser.parse_args()
    lines = inline(args.sdc, [])
    name = os.path.basename(args.sdc)
    if args.resolved:
        pins = reference_pins(args.resolved)
        lines = resolve(lines, pins, args.resolved)
        print(f"# {name} with its sourced files inlined and its port budgets resolved on the final layout")
        print("# by scripts/inline_sdc.py; each budget counts from the clock pin named by -reference_pin")
    else:
        print(f"# {name} with its sourced files inlined by scripts/inline_sdc.py")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
