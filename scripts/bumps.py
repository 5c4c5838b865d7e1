#!/usr/bin/env python3
"""Bump array of the top and the supply straps under it."""

import argparse
import re
import sys

# Straps under each bump row (M8) and column (M9). M8 and M9 allow 2 um at
# most, so each bump gets three straps of its own net, interleaved with three
# of the other net, under its 16 um pad.
STRAP_WIDTH = 1.6
STRAP_SPACING = 1.0
STRAPS_PER_NET = 3
PAD = 16.0


def die_from_def(path):
    """Return the die width and height in um from a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"bumps: no UNITS or DIEAREA in {path}")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in area.groups())
    return (x1 - x0) / dbu, (y1 - y0) / dbu


def centers(length, pitch):
    """Bump centers along one edge, centered, no more than half a pitch from either end."""
    count = max(1, int(length / pitch + 0.5))
    first = (length - (count - 1) * pitch) / 2
    return [round(first + k * pitch, 3) for k in range(count)]


def strap_offsets():
    """Left edge of each VDD strap relative to the bump center; its VSS strap follows."""
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    span = STRAPS_PER_NET * pair + (STRAPS_PER_NET - 1) * STRAP_SPACING
    return [round(-span / 2 + k * (pair + STRAP_SPACING), 3) for k in range(STRAPS_PER_NET)]


def strap_centers(center, net):
    """Centers of the straps of one net under a bump."""
    shift = 0.0 if net == "VDD" else STRAP_WIDTH + STRAP_SPACING
    return [round(center + offset + shift + STRAP_WIDTH / 2, 3) for offset in strap_offsets()]


def bumps(width, height, pitch):
    """(net, x, y) of every bump, VDD where column plus row is even."""
    result = []
    for row, y in enumerate(centers(height, pitch)):
        for column, x in enumerate(centers(width, pitch)):
            result.append(("VDD" if (row + column) % 2 == 0 else "VSS", x, y))
    return result


def write_tcl(path, width, height, pitch):
    lines = [
        "# Bump array and supply straps, written by scripts/bumps.py",
        f"set bump_pitch {pitch}",
        f"set bump_columns {{{' '.join(str(x) for x in centers(width, pitch))}}}",
        f"set bump_rows {{{' '.join(str(y) for y in centers(height, pitch))}}}",
        f"set bump_strap_width {STRAP_WIDTH}",
        f"set bump_strap_spacing {STRAP_SPACING}",
        f"set bump_strap_offsets {{{' '.join(str(o) for o in strap_offsets())}}}",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_toml(width, height, pitch):
    """Feed points for sign-off: each bump on the M9 straps of its net under the pad."""
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps(width, height, pitch):
        for strap in strap_centers(x, net):
            points[net].append((strap, y))
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in points[net]:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    source.add_argument("--def", dest="def_file", help="DEF whose die area to take")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--tcl", help="write the array and straps as Tcl variables")
    parser.add_argument("--toml", action="store_true", help="print sign-off's [power] sources")
    args = parser.parse_args()

    width, height = args.die if args.die else die_from_def(args.def_file)
    if args.pitch <= 2 * STRAPS_PER_NET * (STRAP_WIDTH + STRAP_SPACING):
        sys.exit(f"bumps: a pitch of {args.pitch} um leaves no room between the straps of two bumps")
    found = bumps(width, height, args.pitch)
    columns = len(centers(width, args.pitch))
    rows = len(centers(height, args.pitch))
    print(f"# bumps: die {width:.3f} x {height:.3f} um, {columns} x {rows} bumps at {args.pitch} um, "
          f"{sum(1 for b in found if b[0] == 'VDD')} VDD and {sum(1 for b in found if b[0] == 'VSS')} VSS",
          file=sys.stderr)
    if args.tcl:
        write_tcl(args.tcl, width, height, args.pitch)
    if args.toml:
        write_toml(width, height, args.pitch)


if __name__ == "__main__":
    main()
