#!/usr/bin/env python3
"""Floorplan and scan checks of a placed level."""

import argparse
import fnmatch
import gzip
import math
import re
import sys

FILLERS = ("FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# Reading

def statements(text):
    """Split a DEF or LEF section body into statements ending in ';'."""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Masters by name: size, class and signal pin shapes {pin: [(layer, box)]}."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if len(words) >= 2 and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT" and layer:
                        shapes.append((layer, tuple(float(v) for v in words[1:5])))
                pins[pin.group(1)] = shapes
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


class Design:
    """The parts of a placed DEF that the checks read, in um."""

    def __init__(self, path):
        # Cases cut from a routed layout are kept compressed
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        self.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in area.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.lstrip("- ").split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            self.components[words[0]] = {
                "master": words[1],
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else "N",
            }
        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.lstrip("- ").split()[0]
            net = re.search(r"\+\s+NET\s+(\S+)", item)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            special = re.search(r"\+\s+USE\s+(POWER|GROUND)", item)
            shapes = []
            if place:
                x, y = int(place.group(2)), int(place.group(3))
                for layer, x0, y0, x1, y1 in layers:
                    shapes.append((layer, ((x + int(x0)) / self.dbu, (y + int(y0)) / self.dbu,
                                           (x + int(x1)) / self.dbu, (y + int(y1)) / self.dbu)))
            self.pins[name] = {"net": net.group(1) if net else None, "shapes": shapes, "supply": bool(special)}
        self.vias = {}
        for item in statements(section(text, "VIAS")):
            name = item.lstrip("- ").split()[0]
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", item)
            found = set(re.findall(r"\+\s+RECT\s+(\S+)", item))
            if layers:
                found |= {layers.group(1), layers.group(2)}
            self.vias[name] = found
        self.nets = {}
        self.wires = []
        for item in statements(section(text, "NETS")):
            name = item.lstrip("- ").split()[0]
            head = item.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wires += [("signal", name) + wire for wire in self.routes(item)]
        for item in statements(section(text, "SPECIALNETS")):
            name = item.lstrip("- ").split()[0]
            self.wires += [("supply", name) + wire for wire in self.routes(item, special=True)]

    def routes(self, item, special=False):
        """(layer, box) of each wire segment and via of a routed net."""
        found = []
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", item)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) / self.dbu if special and len(words) > 1 and words[1].isdigit() else 0.0
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "RECT" and index + 6 < len(words) and points:
                    # A patch, as four offsets from the last point
                    dx0, dy0, dx1, dy1 = (int(v) / self.dbu for v in words[index + 2:index + 6])
                    px, py = points[-1]
                    found.append((layer, (px + dx0, py + dy0, px + dx1, py + dy1)))
                    index += 7
                    continue
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / self.dbu,
                                   last[1] if y == "*" else int(y) / self.dbu))
                    index += 4
                    continue
                if word in self.vias and points:
                    px, py = points[-1]
                    for via_layer in self.vias[word]:
                        found.append((via_layer, (px, py, px, py)))
                elif re.match(r"^VIA\d\d|^via", word) and points:
                    px, py = points[-1]
                    found.append((layer, (px, py, px, py)))
                index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                found.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
        return found


def read_settings(path):
    """Variables of a Tcl settings file of plain 'set name value' lines."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            values[match.group(1)] = value
    return values


# Geometry

def placed_box(component, master):
    w, h = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (component["x"], component["y"], component["x"] + w, component["y"] + h)


def transform(component, master, x, y):
    """Point of the master frame in the placed design."""
    w, h = master["width"], master["height"]
    ox, oy = component["x"], component["y"]
    return {
        "N": (ox + x, oy + y), "S": (ox + w - x, oy + h - y),
        "FN": (ox + w - x, oy + y), "FS": (ox + x, oy + h - y),
        "W": (ox + h - y, oy + x), "E": (ox + y, oy + w - x),
        "FW": (ox + h - y, oy + w - x), "FE": (ox + y, oy + x),
    }[component["orient"]]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die, tolerance=1.0):
    """Die edge that a pin shape touches."""
    x0, y0, x1, y1 = die
    gaps = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= tolerance else "inside"


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {figure}", flush=True)
        if not ok:
            self.failed += 1


def check_utilization(report, design, masters, target, tolerance, maximum):
    if not design.rows:
        report.line(False, "utilization", "no rows in the DEF")
        return
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows))
    row_height = min((b[1] - a[1] for a, b in zip(sorted(design.rows, key=lambda r: r[1]),
                                                     sorted(design.rows, key=lambda r: r[1])[1:]) if b[1] > a[1]), default=0)
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            report.line(False, "utilization", f"no LEF for {component['master']} ({unescape(name)})")
            return
        if component["master"].startswith(FILLERS):
            continue
        used += master["width"] * master["height"]
    percent = 100 * used / core_area
    if target is not None:
        ok = abs(percent - target) <= tolerance
        report.line(ok, "utilization", f"{percent:.1f}% of {core_area:.0f} um2, target {target:g} +/- {tolerance:g}%")
    else:
        report.line(percent <= maximum, "utilization", f"{percent:.1f}% of {core_area:.0f} um2, at most {maximum:g}%")


def check_aspect(report, design, target, tolerance):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    ratio = max(width, height) / min(width, height)
    report.line(abs(ratio - target) <= tolerance, "aspect", f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1, target {target:g}:1 +/- {tolerance:g}")


def check_keepout(report, design, masters, box, layers):
    inside = [unescape(name) for name, component in design.components.items()
              if component["x"] is not None and component["master"] in masters
              and overlaps(placed_box(component, masters[component["master"]]), box)]
    report.line(not inside, "keep-out cells", f"{len(inside)} cells inside {box[2]:g} x {box[3]:g} um" +
                (f", such as {inside[0]}" if inside else ""))
    pins = [name for name, pin in design.pins.items()
            for layer, shape in pin["shapes"] if layer in layers and overlaps(shape, box)]
    wires = [(kind, net, layer) for kind, net, layer, shape in design.wires if layer in layers and overlaps(shape, box)]
    report.line(not pins and not wires, "keep-out wires", f"{len(pins)} pins and {len(wires)} wires on {'-'.join([layers[0], layers[-1]])} inside" +
                (f", such as {pins[0] if pins else wires[0][1] + ' on ' + wires[0][2]}" if pins or wires else ""))


def check_pin_sides(report, design, rules):
    misplaced = []
    unplaced = []
    counted = 0
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        wanted = next((side for side, patterns in rules for pattern in patterns if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            continue
        counted += 1
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        sides = {side_of(shape, design.die) for layer, shape in pin["shapes"]}
        if sides != {wanted}:
            misplaced.append(f"{name} ({'/'.join(sorted(sides))}, wants {wanted})")
    ruled = sum(1 for pin in design.pins.values() if not pin["supply"])
    loose = ruled - counted
    ok = not misplaced and not unplaced and not loose
    report.line(ok, "pin sides", f"{counted - len(misplaced) - len(unplaced)} of {ruled} pins on their edge" +
                (f", {len(unplaced)} unplaced" if unplaced else "") +
                (f", {loose} without a rule" if loose else "") +
                (f", such as {misplaced[0]}" if misplaced else ""))


def pin_edge(master):
    """Edge of the master frame that its signal pins lie on, and the edge's middle."""
    w, h = master["width"], master["height"]
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for shapes in master["pins"].values():
        for layer, (x0, y0, x1, y1) in shapes:
            gaps = {"west": x0, "east": w - x1, "south": y0, "north": h - y1}
            counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get)


def check_macro_orientation(report, design, masters, depth=5.0):
    """Each macro's pin edge must open onto rows for its logic, not onto the
    die edge or another macro."""
    blocks = {}
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and component["x"] is not None:
            blocks[name] = placed_box(component, master)
    row_height = min((b[1] - a[1] for a, b in zip(sorted(design.rows, key=lambda r: r[1]),
                                                     sorted(design.rows, key=lambda r: r[1])[1:]) if b[1] > a[1]), default=0.27)
    checked = 0
    wrong = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if name not in blocks or not master["pins"]:
            continue
        if component["orient"] in ("E", "W", "FE", "FW"):
            # Turned by 90 degrees, a macro's M4 pins face along the M4
            # tracks under its full M4 obstruction, and no wire reaches them
            checked += 1
            wrong.append(f"{unescape(name)} is turned ({component['orient']}), so its M4 pins face along M4")
            continue
        edge = pin_edge(master)
        w, h = master["width"], master["height"]
        ends = {"west": ((0, 0), (0, h)), "east": ((w, 0), (w, h)),
                "south": ((0, 0), (w, 0)), "north": ((0, h), (w, h))}[edge]
        outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[edge]
        (ax, ay), (bx, by) = (transform(component, master, *point) for point in ends)
        px, py = transform(component, master, ends[0][0] + outward[0], ends[0][1] + outward[1])
        nx, ny = px - ax, py - ay
        front = (min(ax, bx, ax + nx * depth), min(ay, by, ay + ny * depth),
                 max(ax, bx, ax + nx * depth), max(ay, by, ay + ny * depth))
        checked += 1
        blocked = [unescape(other) for other, box in blocks.items() if other != name and overlaps(front, box)]
        rows = sum(max(0.0, min(front[2], r[2]) - max(front[0], r[0])) * max(0.0, min(front[3], r[1] + row_height) - max(front[1], r[1]))
                   for r in design.rows)
        facing = "ENWS"[[(1, 0), (0, 1), (-1, 0), (0, -1)].index((round(nx), round(ny)))]
        if blocked:
            wrong.append(f"{unescape(name)} faces {blocked[0]}")
        elif rows <= 0:
            wrong.append(f"{unescape(name)} faces no rows on its {facing} side")
    report.line(checked > 0 and not wrong, "macro orientation",
                f"{checked - len(wrong)} of {checked} macros have their pin edge on rows within {depth:g} um" +
                (f", not {wrong[0]}" if wrong else ""))


def check_channels(report, design, masters, limit):
    """Space between the hardened blocks that share a row."""
    blocks = [(placed_box(c, masters[c["master"]]), unescape(n)) for n, c in design.components.items()
              if c["master"] in masters and masters[c["master"]]["class"] == "BLOCK" and c["x"] is not None]
    if not blocks:
        report.line(False, "partition channels", "no block is placed")
        return
    largest = max(box[2] - box[0] for box, name in blocks) * max(box[3] - box[1] for box, name in blocks)
    partitions = sorted((b for b in blocks if (b[0][2] - b[0][0]) * (b[0][3] - b[0][1]) > largest / 2),
                        key=lambda b: (round(b[0][1], 1), b[0][0]))
    gaps = []
    for (box, name), (other, other_name) in zip(partitions, partitions[1:]):
        if abs(box[1] - other[1]) < 1.0:
            gaps.append((other[0] - box[2], name, other_name))
    if not gaps:
        report.line(False, "partition channels", f"no two of {len(partitions)} partitions share a row")
        return
    widest = max(gaps)
    report.line(widest[0] <= limit and min(gaps)[0] >= 0, "partition channels",
                f"{len(gaps)} channels of {min(gaps)[0]:.3f} to {widest[0]:.3f} um, at most {limit:g} um")


def check_layers(report, design, signal_top, supply_top):
    high = [(net, layer) for kind, net, layer, shape in design.wires
            if layer_index(layer) > layer_index(signal_top if kind == "signal" else supply_top)]
    high += [(name, layer) for name, pin in design.pins.items() for layer, shape in pin["shapes"]
             if layer_index(layer) > layer_index(supply_top if pin["supply"] else signal_top)]
    layers = sorted({layer for kind, net, layer, shape in design.wires} |
                    {layer for pin in design.pins.values() for layer, shape in pin["shapes"]}, key=layer_index)
    layers = [layer for layer in layers if layer in LAYER_ORDER]
    report.line(not high, "routing layers", f"signals up to {signal_top}, supply up to {supply_top}; used {' '.join(layers) or 'none'}" +
                (f"; {len(high)} above, such as {high[0][0]} on {high[0][1]}" if high else ""))


def trace_chains(design):
    """Scan chains from each scan_in port: (port, flip-flops, latches, end port)."""
    sinks = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            sinks.setdefault(net, []).append((instance, pin))
    pin_nets = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    def master(instance):
        return design.components.get(instance, {}).get("master", "")

    def output_net(instance):
        kind = master(instance)
        pin = "QN" if kind.startswith("SDF") else "Q" if kind.startswith(("DLL", "DHL")) else "Y"
        return pin_nets.get((instance, pin))

    def following(net, through_gates):
        """Next chain elements reached from a net through buffers and inverters (CKINV too, which placement repair may use) and, at the end, gates."""
        seen, queue, found = {net}, [net], []
        while queue:
            current = queue.pop()
            for instance, pin in sinks.get(current, []):
                kind = master(instance)
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif kind.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance))
                elif kind.startswith(("DLL", "DHL")) and pin == "D":
                    found.append(("latch", instance))
                elif kind.startswith(("BUF", "HB", "INV", "CKINV")) or (through_gates and kind.startswith("AND2")):
                    out = pin_nets.get((instance, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return found

    chains = []
    for port in sorted(p for p in design.pins if re.match(r"scan_in\[\d+\]$", p)):
        net = design.pins[port]["net"]
        flops = latches = 0
        end = None
        visited = set()
        while net:
            found = following(net, False)
            elements = [item for item in found if item[0] != "port"]
            if not elements:
                ports = [item[1] for item in following(net, True) if item[0] == "port"]
                end = ports[0] if len(ports) == 1 else None
                break
            if len(elements) > 1:
                end = None
                break
            kind, instance = elements[0]
            if instance in visited:
                break
            visited.add(instance)
            flops += kind == "flop"
            latches += kind == "latch"
            net = output_net(instance)
        if flops:
            chains.append((port, flops, latches, end))
    return chains


def check_chains(report, design, count):
    chains = trace_chains(design)
    if not chains:
        report.line(False, "scan chains", "no chain of this level is stitched")
        return
    open_ends = [c[0] for c in chains if not c[3]]
    lengths = [c[1] for c in chains]
    longest = max(lengths)
    spread = 100 * (longest - min(lengths)) / longest
    report.line(len(chains) == count and not open_ends, "scan chains",
                f"{len(chains)} of {count} chains from scan_in to scan_out, {sum(c[2] for c in chains)} lockup latches" +
                (f", {len(open_ends)} open, such as {open_ends[0]}" if open_ends else ""))
    report.line(spread <= 2.0, "chain lengths", f"{min(lengths)} to {longest} flip-flops, {spread:.2f}% apart, at most 2%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology, cell, memory and block LEF")
    parser.add_argument("--level", choices=["top", "partition"], required=True)
    parser.add_argument("--settings", help="the level's floorplan settings (Tcl)")
    parser.add_argument("--chains", type=int, help="scan chains stitched at this level")
    parser.add_argument("--utilization", type=float, default=62.0, help="partition utilization target in %%")
    parser.add_argument("--tolerance", type=float, default=1.0, help="partition utilization tolerance in points")
    parser.add_argument("--placed", action="store_true",
                        help="a placed design, before the clock tree, repair and hold buffers add their cells")
    parser.add_argument("--aspect", type=float, default=1.5, help="partition aspect ratio")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    masters = read_lef(args.lef)
    design = Design(args.def_file)
    settings = read_settings(args.settings) if args.settings else {}
    report = Report()
    print(f"check_floorplan: {len(design.components)} components, {len(design.pins)} pins, "
          f"die {design.die[2] - design.die[0]:.2f} x {design.die[3] - design.die[1]:.2f} um", flush=True)

    if args.level == "partition":
        # Hold a placed partition to the upper bound only, since later stages add cells
        if args.placed:
            check_utilization(report, design, masters, None, 0, args.utilization + args.tolerance)
        else:
            check_utilization(report, design, masters, args.utilization, args.tolerance, None)
        check_aspect(report, design, args.aspect, args.aspect_tolerance)
        check_pin_sides(report, design, [("south", ["*"])])
        check_macro_orientation(report, design, masters)
        check_layers(report, design, "M6", "M6")
    else:
        keepout = float(settings.get("keepout_um", 45.0))
        check_utilization(report, design, masters, None, 0, float(settings.get("utilization_max_pct", 100.0)))
        check_keepout(report, design, masters, (design.die[0], design.die[1], design.die[0] + keepout, design.die[1] + keepout),
                      settings.get("keepout_layers", ["M1", "M2", "M3", "M4"]))
        sides = settings.get("pin_sides")
        if not sides:
            report.line(False, "pin sides", f"no pin_sides in {args.settings}")
        else:
            rules = []
            for index in range(0, len(sides), 2):
                rules.append((sides[index], sides[index + 1].split(",")))
            check_pin_sides(report, design, rules)
        check_macro_orientation(report, design, masters)
        check_channels(report, design, masters, float(settings.get("channel_max_um", 10.0)))
        check_layers(report, design, settings.get("top_signal_layer", "M7"), "M9")

    if args.chains is not None:
        check_chains(report, design, args.chains)

    print(f"check_floorplan: {report.failed} of the checks failed" if report.failed else "check_floorplan: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
