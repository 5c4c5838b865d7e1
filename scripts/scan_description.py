#!/usr/bin/env python3
"""Scan chain, TAP and memory test description"""

import argparse
import csv
import glob
import itertools
import math
import os
import re
import sys
import textwrap

COMMAND = "make scan-description"


class DescriptionError(Exception):
    pass


def read_chains(path):
    """Cells of each chain in order: {chain: [(instance, kind, clock), ...]}"""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise DescriptionError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, instance, cell, clock = fields
            if cell.startswith("SDFH"):
                kind = "flip-flop"
            elif cell.startswith("DLL"):
                kind = "lockup latch"
            else:
                raise DescriptionError(f"{path}:{number}: {cell} is neither a scan flip-flop nor a lockup latch")
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", ""), kind, clock))
    if not chains:
        raise DescriptionError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise DescriptionError(f"{path}: chains are not numbered from 0")
    result = {}
    for chain, cells in chains.items():
        cells.sort()
        if len({cell[0] for cell in cells}) != len(cells):
            raise DescriptionError(f"{path}: chain {chain} repeats a position")
        result[chain] = [cell[1:] for cell in cells]
    return result


def package_constants(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    constants = integer_constants(text, {}, path)
    for name in ("PARTITIONS", "TOP_CHAINS", "PART_CHAINS", "MACROS", "TOP_MACROS", "PART_MACROS"):
        if name not in constants:
            raise DescriptionError(f"{path}: no {name}")
    if constants["MACROS"] != constants["TOP_MACROS"] + constants["PARTITIONS"] * constants["PART_MACROS"]:
        raise DescriptionError(f"{path}: MACROS is not TOP_MACROS and PART_MACROS of each partition")
    return constants


def partition_instances(path, constants):
    """Partition instance of each partition number, from the scan_in slice it takes"""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"\bconv_partition\s+(\w+)\s*\((.*?)\);", text, re.S):
        offset = re.search(r"\.scan_in\s*\(\s*scan_in\[\s*TOP_CHAINS\s*\+\s*(\d+)\s*\*\s*PART_CHAINS\s*\+:\s*"
                           r"PART_CHAINS\s*\]\s*\)", match.group(2))
        if not offset:
            raise DescriptionError(f"{path}: cannot read the scan_in slice of {match.group(1)}")
        instances[int(offset.group(1))] = match.group(1)
    if sorted(instances) != list(range(constants["PARTITIONS"])):
        raise DescriptionError(f"{path}: partition instances {instances} do not cover "
                               f"{constants['PARTITIONS']} partitions")
    return instances


def list_tables(text, section):
    """Rows of the list-tables of a section of a reStructuredText file"""
    lines = text.splitlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() == section and re.fullmatch(r"-{3,}", lines[index + 1].strip())]
    if not starts:
        raise DescriptionError(f"no section '{section}'")
    tables = []
    rows = None
    for line in lines[starts[0] + 2:]:
        if re.fullmatch(r"-{3,}", line.strip()):
            break
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None or not line.strip():
            continue
        elif re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif not line.startswith(" "):
            rows = None
    return tables


def tap_description(interface_path, tap_path):
    """Instruction register and instructions from the interface, checked against the TAP's RTL"""
    with open(interface_path) as handle:
        interface = handle.read()
    with open(tap_path) as handle:
        rtl = handle.read()

    section = "Memory test and TAP"
    match = re.search(r"(\d+)-bit instruction\s+register, which\s+captures\s+``([01]+)``", interface)
    if not match:
        raise DescriptionError(f"{interface_path}: no instruction register length and capture value")
    ir_length = int(match.group(1))
    capture = match.group(2)
    reset_match = re.search(r"(?:``)?(\w+)(?:``)? is selected in\s+Test-Logic-Reset", interface)
    reset_instruction = reset_match.group(1) if reset_match else None

    tables = [table for table in list_tables(interface, section)
              if table and table[0][:2] == ["Opcode", "Instruction"]]
    if len(tables) != 1:
        raise DescriptionError(f"{interface_path}: no instruction table in '{section}'")
    instructions = []
    for row in tables[0][1:]:
        if len(row) != 4:
            raise DescriptionError(f"{interface_path}: instruction row {row} has {len(row)} cells")
        opcode, name, length, register = row
        name = name.strip("`")
        if not (re.fullmatch(r"[01]+", opcode) and len(opcode) == ir_length or opcode == "others"):
            raise DescriptionError(f"{interface_path}: opcode '{opcode}' of {name} is not {ir_length} bits")
        instructions.append((opcode, name, int(length), register))

    # The RTL must agree on the register length, the capture value, the
    # opcodes it names and the IDCODE
    width = re.search(r"logic\s*\[(\d+):0\]\s*ir_q\s*;", rtl)
    if not width or int(width.group(1)) + 1 != ir_length:
        raise DescriptionError(f"{tap_path}: instruction register is not {ir_length} bits")
    parameters = {name: value for name, value in
                  re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*\d+'[bh]([0-9A-Fa-f_]+)\s*;", rtl)}
    if parameters.get("IR_CAPTURE") != capture:
        raise DescriptionError(f"{tap_path}: IR_CAPTURE is not {capture}")
    named = 0
    for opcode, name, _, _ in instructions:
        if f"IR_{name}" in parameters:
            named += 1
            if parameters[f"IR_{name}"] != opcode:
                raise DescriptionError(f"{tap_path}: IR_{name} is {parameters[f'IR_{name}']}, "
                                       f"the interface gives {opcode}")
    if named == 0:
        raise DescriptionError(f"{tap_path}: names none of the interface's instructions")
    idcode = parameters.get("IDCODE_VALUE")
    if idcode is None:
        raise DescriptionError(f"{tap_path}: no IDCODE_VALUE")
    idcode = f"0x{int(idcode.replace('_', ''), 16):08X}"
    idcode_rows = [row for row in instructions if row[1] == "IDCODE"]
    if not idcode_rows or idcode.lower() not in idcode_rows[0][3].lower():
        raise DescriptionError(f"{interface_path}: IDCODE row does not give {idcode}")
    if reset_instruction and reset_instruction not in [row[1] for row in instructions]:
        raise DescriptionError(f"{interface_path}: {reset_instruction} is not an instruction")
    return ir_length, capture, reset_instruction, instructions, idcode


def normalized(text):
    return " ".join(text.split())


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, names, where):
    """Integer value of a constant expression of the RTL"""
    def value(match):
        if match.group(0) not in names:
            raise DescriptionError(f"{where}: unknown name {match.group(0)} in '{expression.strip()}'")
        return str(names[match.group(0)])

    arithmetic = re.sub(r"[A-Za-z_]\w*", value, expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", arithmetic):
        raise DescriptionError(f"{where}: cannot evaluate '{expression.strip()}'")
    return eval(arithmetic.replace("/", "//"), {"__builtins__": {}})


def integer_constants(text, names, where):
    """Integer localparams of a package or module, in order of definition"""
    names = dict(names)
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;,]+?)\s*(?:;|,|\)\s*\()", text):
        try:
            names[name] = evaluate(expression, names, where)
        except DescriptionError:
            continue
    return names


def block_end(text, position):
    """End of the begin-end block that is open at a position"""
    depth = 1
    for token in re.finditer(r"\b(begin|end)\b", text[position:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return position + token.end()
    raise DescriptionError(f"unbalanced begin and end after '{text[position:position + 40].strip()}'")


class Macro:
    """Memory macro reached from a fail flag: the instances above it and the
    values of the generate loops around each"""

    def __init__(self, hops, name, cell):
        self.hops = hops
        self.name = name
        self.cell = cell

    def below(self, hop):
        return Macro([hop] + self.hops, self.name, self.cell)

    @property
    def path(self):
        return ".".join([hop["name"] for hop in self.hops] + [self.name])


class Port:
    """Bit of an input port of the module that is being traced"""

    def __init__(self, name, bit):
        self.name = name
        self.bit = bit


class Rtl:
    """Modules of the RTL with comments removed, and the macro behind each
    bit of a net"""

    def __init__(self, directory, overrides, constants):
        self.modules = {}
        for path in sorted(glob.glob(os.path.join(directory, "*.sv"))) + list(overrides):
            with open(path) as handle:
                text = strip_comments(handle.read())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                self.modules[match.group(1)] = (path, match.group(2))
        self.constants = constants
        self.traced = {}

    def text(self, module):
        if module not in self.modules:
            raise DescriptionError(f"no module {module} in the RTL")
        return self.modules[module]

    def names(self, module):
        path, text = self.text(module)
        return integer_constants(text, self.constants, f"{path}: {module}")

    def direction(self, module, port):
        path, text = self.text(module)
        match = re.search(rf"\b(input|output|inout)\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)?\b{port}\s*[,)]", text)
        if not match:
            raise DescriptionError(f"{path}: {module} has no port {port}")
        return match.group(1)

    def width(self, module, net):
        path, text = self.text(module)
        match = re.search(rf"\blogic\s*(?:\[([^\]:]+):([^\]]+)\]\s*)?\b{net}\s*[,;)]", text)
        if not match:
            raise DescriptionError(f"{path}: no declaration of {net} in {module}")
        if match.group(1) is None:
            return 1
        names = self.names(module)
        if evaluate(match.group(2), names, path) != 0:
            raise DescriptionError(f"{path}: {net} in {module} does not start at bit 0")
        return evaluate(match.group(1), names, path) + 1

    def instances(self, module):
        """Type, name, connections and generate loops of every instance"""
        path, text = self.text(module)
        names = self.names(module)
        loops = []
        for match in re.finditer(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\1\s*<\s*([^;]+);\s*\1\s*\+\+\s*\)"
                                 r"\s*begin\s*:\s*(\w+)", text):
            loops.append((match.start(), block_end(text, match.end()), match.group(1),
                          range(evaluate(match.group(2), names, path), evaluate(match.group(3), names, path)),
                          match.group(4)))
        result = []
        for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\(\s*(\..*?)\)\s*;", text, re.S | re.M):
            connections = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)))
            around = sorted(loop for loop in loops if loop[0] < match.start() < loop[1])
            result.append({"type": match.group(1), "name": match.group(2), "connections": connections,
                           "loops": [(loop[2], loop[3], loop[4]) for loop in around]})
        return result

    def macro_of(self, module):
        """The one macro instance of a memory wrapper, or None for other modules"""
        macros = [instance for instance in self.instances(module) if instance["type"] not in self.modules]
        if len(macros) > 1:
            raise DescriptionError(f"{self.text(module)[0]}: {module} holds {len(macros)} cells that are "
                                   "not RTL modules")
        return macros[0] if macros else None

    def select(self, expression, names, module):
        """Net and bits, least significant first, of a net, a bit, a range or an indexed part"""
        path = self.text(module)[0]
        match = re.fullmatch(r"\s*(\w+)\s*(?:\[([^\]]+)\])?\s*", expression)
        if not match:
            raise DescriptionError(f"{path}: cannot read '{expression.strip()}' in {module}")
        net, index = match.groups()
        if index is None:
            return net, list(range(self.width(module, net)))
        if "+:" in index:
            base, count = index.split("+:")
            base = evaluate(base, names, path)
            return net, list(range(base, base + evaluate(count, names, path)))
        if ":" in index:
            high, low = index.split(":")
            return net, list(range(evaluate(low, names, path), evaluate(high, names, path) + 1))
        return net, [evaluate(index, names, path)]

    def drivers(self, module, net, stack=()):
        """Macro or input port bit behind each bit of a net, through instance
        outputs, assignments and registers"""
        key = (module, net)
        if key in self.traced:
            return self.traced[key]
        if key in stack:
            raise DescriptionError(f"{module}: {net} depends on itself")
        path, text = self.text(module)
        names = self.names(module)
        width = self.width(module, net)
        found = {}

        def add(bit, source):
            if not 0 <= bit < width:
                raise DescriptionError(f"{path}: bit {bit} of {net} in {module} is outside [{width - 1}:0]")
            if bit in found:
                raise DescriptionError(f"{path}: bit {bit} of {net} in {module} has two drivers")
            found[bit] = source

        # Instance outputs
        for instance in self.instances(module):
            connected = [(port, expression) for port, expression in instance["connections"].items()
                         if re.search(rf"\b{net}\b", expression)]
            if not connected:
                continue
            for values in itertools.product(*[loop[1] for loop in instance["loops"]]):
                genvars = dict(names, **{loop[0]: value for loop, value in zip(instance["loops"], values)})
                prefix = "".join(f"{loop[2]}[{value}]." for loop, value in zip(instance["loops"], values))
                hop = {"name": prefix + instance["name"], "module": instance["type"],
                       "loops": list(values)}
                for port, expression in connected:
                    target, bits = self.select(expression, genvars, module)
                    if target != net or self.direction(instance["type"], port) != "output":
                        continue
                    macro = self.macro_of(instance["type"])
                    if macro is not None:
                        if len(bits) != 1:
                            raise DescriptionError(f"{path}: {instance['name']}.{port} of the wrapper "
                                                   f"{instance['type']} is not one bit")
                        add(bits[0], Macro([hop], macro["name"], macro["type"]))
                        continue
                    below = self.drivers(instance["type"], port, stack + (key,))
                    if len(below) != len(bits):
                        raise DescriptionError(f"{path}: {instance['name']}.{port} has {len(below)} bits, "
                                               f"{expression.strip()} {len(bits)}")
                    for bit, source in zip(bits, below):
                        if isinstance(source, Macro):
                            add(bit, source.below(hop))
                            continue
                        if source.name not in instance["connections"]:
                            raise DescriptionError(f"{path}: {instance['name']}.{source.name} is not connected")
                        inner, inner_bits = self.select(instance["connections"][source.name], genvars, module)
                        add(bit, self.drivers(module, inner, stack + (key,))[inner_bits[source.bit]])

        # Assignments and registers of the whole net
        for expression in re.findall(rf"\bassign\s+{net}\s*=\s*([^;]+);", text) + \
                re.findall(rf"(?<![\w.\[]){net}\s*<=\s*([^;]+);", text):
            if re.fullmatch(r"\s*(?:\d*'[bdh]?[0-9a-fA-F_]+|\d+)\s*", expression):
                continue
            source, bits = self.select(expression, names, module)
            if len(bits) != width:
                raise DescriptionError(f"{path}: {net} in {module} takes {len(bits)} bits from {source}")
            for bit, inner in enumerate(bits):
                add(bit, self.drivers(module, source, stack + (key,))[inner])

        if not found and self.direction_or_none(module, net) == "input":
            result = [Port(net, bit) for bit in range(width)]
        else:
            missing = [bit for bit in range(width) if bit not in found]
            if missing:
                raise DescriptionError(f"{path}: bit {missing[0]} of {net} in {module} comes from no macro")
            result = [found[bit] for bit in range(width)]
        self.traced[key] = result
        return result

    def direction_or_none(self, module, net):
        try:
            return self.direction(module, net)
        except DescriptionError:
            return None


def titled_table(text, title, where):
    """Rows of the list-table with a title"""
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        raise DescriptionError(f"{where}: no table '{title}'")
    rows = []
    for line in lines[starts[0] + 1:]:
        if re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith(" "):
            break
    return rows


def documented_fail_bits(interface_path, specification_path, macros, partitions):
    """Macro of every fail bit as the interface gives it, with its unit's
    module from the specification's unit tables"""
    with open(interface_path) as handle:
        interface = handle.read()
    with open(specification_path) as handle:
        specification = handle.read()
    units = {}
    for level, title in (("top", "Top units"), ("partition", "Partition units")):
        rows = titled_table(specification, title, specification_path)
        if not rows or rows[0][:3] != ["Unit", "Module", "Memories"]:
            raise DescriptionError(f"{specification_path}: table '{title}' has no Unit, Module and Memories")
        units[level] = [(row[0], row[1].strip("`"), row[2]) for row in rows[1:]]
    banks = re.search(r"bank A \((\d)\) or B \((\d)\)", normalized(interface))

    def unit(level, word):
        matches = [row for row in units[level] if re.search(rf"\b{word}\b", row[0], re.I)]
        if len(matches) != 1:
            raise DescriptionError(f"{interface_path}: the fail bits name '{word}', which is the name of "
                                   f"{len(matches)} {level} units in the specification")
        return matches[0]

    tables = [table for table in list_tables(interface, "Memory test and TAP")
              if table and table[0] == ["Fail bit", "Macro"]]
    if len(tables) != 1:
        raise DescriptionError(f"{interface_path}: no fail bit table in 'Memory test and TAP'")
    documented = {}

    def add(bit, entry):
        if bit in documented:
            raise DescriptionError(f"{interface_path}: fail bit {bit} is given twice")
        documented[bit] = entry

    for bits, text in tables[0][1:]:
        plain = normalized(text.replace("``", ""))
        top_range = re.fullmatch(r"(\d+)(?: to (\d+))?", bits)
        formula = re.fullmatch(r"``(\d+) \+ (\d+)p \+ j``", bits)
        if top_range:
            match = re.fullmatch(r"(\w+) (banks|macros) (\d+) to (\d+) \((\d+x\d+)\)", plain)
            first, last = int(top_range.group(1)), int(top_range.group(2) or top_range.group(1))
            if not match or int(match.group(4)) - int(match.group(3)) != last - first:
                raise DescriptionError(f"{interface_path}: cannot read fail bits '{bits}': '{plain}'")
            name, module, _ = unit("top", match.group(1))
            for offset in range(last - first + 1):
                add(first + offset, {"partition": None, "unit": name, "module": module,
                                     "label": f"{match.group(1).capitalize()} {match.group(2)[:-1]}",
                                     "bank": None, "index": int(match.group(3)) + offset,
                                     "size": match.group(5)})
        elif formula:
            base, stride = int(formula.group(1)), int(formula.group(2))
            match = re.fullmatch(r"Partition p: (.*)", plain)
            if not match:
                raise DescriptionError(f"{interface_path}: cannot read fail bits '{bits}': '{plain}'")
            word = None
            for item in match.group(1).split(", "):
                part = re.fullmatch(r"(?:(\w+) )?(?:bank ([A-Z]) )?macros (?:(\d+) to (\d+) )?for j (\d+) to (\d+)",
                                    item)
                if not part or not (part.group(1) or word):
                    raise DescriptionError(f"{interface_path}: cannot read '{item}' of fail bits '{bits}'")
                word = part.group(1) or word
                first, last = int(part.group(5)), int(part.group(6))
                index = int(part.group(3) or 0)
                if part.group(4) and int(part.group(4)) - index != last - first:
                    raise DescriptionError(f"{interface_path}: '{item}' counts macros and bits differently")
                if part.group(2) and not banks:
                    raise DescriptionError(f"{interface_path}: no bank numbers for bank {part.group(2)}")
                name, module, _ = unit("partition", word)
                label = word.capitalize() + (f" bank {part.group(2)}" if part.group(2) else "") + " macro"
                bank = None if not part.group(2) else int(banks.group(1 if part.group(2) == "A" else 2))
                for partition in range(partitions):
                    for j in range(first, last + 1):
                        add(base + stride * partition + j,
                            {"partition": partition, "unit": name, "module": module, "label": label,
                             "bank": bank, "index": index + j - first, "size": None})
        else:
            raise DescriptionError(f"{interface_path}: cannot read fail bits '{bits}'")
    if sorted(documented) != list(range(macros)):
        raise DescriptionError(f"{interface_path}: the fail bits given are not 0 to {macros - 1}")
    return documented, units


def bank_split(rtl, module):
    """Bank and macro of a loop index, where the RTL selects a macro by
    {bank, site bits}"""
    path, text = rtl.text(module)
    compare = re.search(r"\{\s*\w*bank\s*,\s*\w+\[(\d+):(\d+)\]\s*\}\s*==\s*(\w+)", text)
    if not compare:
        raise DescriptionError(f"{path}: {module} does not select its macros by bank")
    field = int(compare.group(1)) - int(compare.group(2)) + 1
    if not re.search(rf"localparam\s+logic\s*\[[^\]]*\]\s*{compare.group(3)}\s*=\s*\d+'\(\w+\)\s*;", text):
        raise DescriptionError(f"{path}: cannot read {compare.group(3)} in {module}")
    return lambda value: (value >> field, value & ((1 << field) - 1))


def fail_bits(rtl, top, tap_module, partition_module, partition_numbers, documented, units):
    """Macro behind every fail bit at the TAP, checked against the interface"""
    path, _ = rtl.text(top)
    taps = [instance for instance in rtl.instances(top) if instance["type"] == tap_module]
    if len(taps) != 1 or "bist_fail" not in taps[0]["connections"]:
        raise DescriptionError(f"{path}: no {tap_module} instance with its bist_fail connected")
    net, bits = rtl.select(taps[0]["connections"]["bist_fail"], rtl.names(top), top)
    sources = rtl.drivers(top, net)
    rows = []
    for bit, inner in enumerate(bits):
        macro = sources[inner]
        if not isinstance(macro, Macro):
            raise DescriptionError(f"{path}: fail bit {bit} comes from the input {macro.name}")
        hops = macro.hops
        partition = None
        if hops[0]["module"] == partition_module:
            partition = partition_numbers[hops[0]["name"]]
            hops = hops[1:]
        if len(hops) != 2 or len(hops[0]["loops"]) != 0 or len(hops[1]["loops"]) != 1:
            raise DescriptionError(f"{path}: fail bit {bit} reaches {macro.path}, not a macro of a unit's loop")
        unit, wrapper, index = hops[0], hops[1]["module"], hops[1]["loops"][0]
        expected = documented[bit]
        bank = None
        if expected["bank"] is not None:
            bank, index = bank_split(rtl, unit["module"])(index)
        found = (partition, unit["module"], bank, index)
        if found != (expected["partition"], expected["module"], expected["bank"], expected["index"]):
            def place(partition, module, bank, index):
                return (("top" if partition is None else f"partition {partition}") + f", {module}"
                        + ("" if bank is None else f" bank {bank}") + f" macro {index}")
            documented_place = place(expected["partition"], expected["module"], expected["bank"], expected["index"])
            raise DescriptionError(f"fail bit {bit}: the RTL packs {macro.path} ({place(*found)}), the "
                                   f"interface gives {expected['label']} {expected['index']} ({documented_place})")
        if expected["size"] and not wrapper.endswith("_" + expected["size"]):
            raise DescriptionError(f"fail bit {bit}: {macro.path} sits in {wrapper}, the interface gives "
                                   f"{expected['size']}")
        rows.append({"bit": bit, "partition": partition, "label": f"{expected['label']} {expected['index']}",
                     "module": unit["module"],
                     "wrapper": wrapper, "cell": macro.cell, "path": macro.path,
                     "local": ".".join([hop["name"] for hop in hops] + [macro.name])})

    # Memories of each unit as the specification counts them
    for level, table in units.items():
        for name, module, memories in table:
            counted = {}
            for row in rows:
                if row["module"] == module and row["partition"] == (None if level == "top" else 0):
                    counted[row["wrapper"]] = counted.get(row["wrapper"], 0) + 1
            given = re.fullmatch(r"(\d+) x (\d+x\d+)", memories) if memories else None
            if memories and not given:
                raise DescriptionError(f"cannot read the memories '{memories}' of {name}")
            want = {f"sram_{given.group(2)}": int(given.group(1))} if given else {}
            if counted != want:
                raise DescriptionError(f"{name} ({module}): the RTL's fail bits reach {counted or 'no macro'}, "
                                       f"the specification gives {memories or 'none'}")
    return rows


def status_order(tap_path, status_name, control_name, fail_width):
    """Bit of the status register that holds done, and the shift direction of
    both registers, from the TAP's RTL"""
    with open(tap_path) as handle:
        rtl = strip_comments(handle.read())
    capture = re.search(rf"\bIR_{status_name}\s*:\s*dr_shift_q\s*<=\s*\{{\s*done_sync\s*\?\s*bist_fail\s*:\s*"
                        rf"\d+'d0\s*,\s*done_sync\s*\}}\s*;", rtl)
    if not capture:
        raise DescriptionError(f"{tap_path}: cannot read the capture of {status_name} as {{fails, done}}")
    if not re.search(r"\.d\s*\(\s*bist_done\s*\)\s*,\s*\.q\s*\(\s*done_sync\s*\)", rtl):
        raise DescriptionError(f"{tap_path}: done_sync is not the synchronized bist_done")
    width = re.search(r"input\s+logic\s*\[(\d+):0\]\s*bist_fail", rtl)
    if not width or int(width.group(1)) + 1 != fail_width:
        raise DescriptionError(f"{tap_path}: bist_fail is not {fail_width} bits")
    shift = re.search(rf"\bIR_{status_name}\s*:\s*dr_shift_q\s*<=\s*\{{\s*tdi\s*,\s*dr_shift_q\[(\d+):1\]\s*\}}\s*;",
                      rtl)
    if not shift or int(shift.group(1)) != fail_width:
        raise DescriptionError(f"{tap_path}: {status_name} does not shift toward bit 0")
    if not re.search(r"SHIFT_DR\)\s*tdo_next\s*=\s*dr_shift_q\[0\]\s*;", rtl) or \
            not re.search(r"SHIFT_IR\)\s*tdo_next\s*=\s*ir_shift_q\[0\]\s*;", rtl) or \
            not re.search(r"ir_shift_q\s*<=\s*\{\s*tdi\s*,\s*ir_shift_q\[\d+:1\]\s*\}\s*;", rtl):
        raise DescriptionError(f"{tap_path}: the registers do not shift out bit 0 first")
    if not re.search(rf"state_q\s*==\s*UPDATE_DR\s*&&\s*ir_q\s*==\s*IR_{control_name}\s*\)\s*begin\s*"
                     r"request_q\s*<=\s*dr_shift_q\[0\]\s*;", rtl):
        raise DescriptionError(f"{tap_path}: Update-DR of {control_name} does not set the request")


def test_timing(interface_path, specification_path):
    """Run length, limit and clock frequencies from the documents"""
    with open(interface_path) as handle:
        interface = normalized(handle.read())
    with open(specification_path) as handle:
        specification = normalized(handle.read())
    run = re.search(r"A run takes ([\d,]+) core cycles in the controller\. At the TAP, done reads 0 at every "
                    r"Capture-DR within ([\d,]+) core cycles of the Update-DR that requests the run, and 1 at "
                    r"every Capture-DR from ([\d,]+) core cycles after it", interface)
    start = re.search(r"write ([01]) and then ([01]) to ``(\w+)`` through Update-DR, then read ``(\w+)`` "
                      r"until done is 1", interface)
    tck = re.search(r"Test clock, ([\d.]+) ns", interface)
    core = re.search(r"at ([\d.]+) GHz \((\d+) ps\)", specification)
    limit = re.search(r"against the limit of ([\d,]+)", specification)
    for match, what, where in ((run, "run length", interface_path), (start, "start sequence", interface_path),
                               (tck, "test clock", interface_path), (core, "core clock", specification_path),
                               (limit, "memory test limit", specification_path)):
        if not match:
            raise DescriptionError(f"{where}: no {what}")
    timing = {
        "controller": int(run.group(1).replace(",", "")),
        "busy": int(run.group(2).replace(",", "")),
        "at_tap": int(run.group(3).replace(",", "")),
        "first": start.group(1),
        "second": start.group(2),
        "control": start.group(3),
        "status": start.group(4),
        "tck_mhz": 1000 / float(tck.group(1)),
        "core_mhz": 1000 * float(core.group(1)),
        "limit": int(limit.group(1).replace(",", "")),
    }
    if not timing["controller"] <= timing["busy"] < timing["at_tap"] < timing["limit"]:
        raise DescriptionError(f"a run of {timing['at_tap']} core cycles at the TAP does not meet the limit "
                               f"of {timing['limit']}")
    return timing


def def_components(path, cells):
    """Instances of the given cells in a DEF file, names unescaped"""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split(None, 3)
            if len(fields) > 2 and fields[0] == "-" and fields[2] in cells:
                components[fields[1].replace("\\", "")] = fields[2]
    raise DescriptionError(f"{path}: no complete COMPONENTS section")


def check_layouts(rows, top_def, partition_def, partition_module, partition_names):
    """Every macro of the fail bits, and every partition, by name in the final layouts"""
    cells = {row["cell"] for row in rows}
    top = def_components(top_def, cells | {partition_module})
    partition = def_components(partition_def, cells)
    for name in partition_names:
        if top.get(name) != partition_module:
            raise DescriptionError(f"{top_def}: no {partition_module} instance {name}")
    for row in rows:
        layout, where = (top, top_def) if row["partition"] is None else (partition, partition_def)
        if layout.get(row["local"]) != row["cell"]:
            raise DescriptionError(f"{where}: no {row['cell']} named {row['local']} (fail bit {row['bit']})")
    top_macros = sum(1 for cell in top.values() if cell in cells)
    partition_macros = len(partition)
    expected_top = sum(1 for row in rows if row["partition"] is None)
    expected_partition = sum(1 for row in rows if row["partition"] == 0)
    if (top_macros, partition_macros) != (expected_top, expected_partition):
        raise DescriptionError(f"the layouts hold {top_macros} and {partition_macros} macros, the fail bits "
                               f"{expected_top} and {expected_partition}")


def block(instance):
    """Module instance of a cell, for the compact order"""
    return f"``{instance.split('.', 1)[0]}``" if "." in instance else "own"


def compact(cells):
    """First and last cell, latch positions and flip-flops by block in order of first appearance"""
    counts = {}
    latches = []
    flops = 0
    clocks = []
    for instance, kind, clock in cells:
        if kind == "lockup latch":
            latches.append("entry" if flops == 0 else ("exit" if cells[-1][0] == instance else
                                                        f"after flip-flop {flops}"))
            continue
        flops += 1
        counts[block(instance)] = counts.get(block(instance), 0) + 1
        if not clocks or clocks[-1][0] != clock:
            clocks.append([clock, 0])
        clocks[-1][1] += 1
    flop_cells = [cell[0] for cell in cells if cell[1] == "flip-flop"]
    return {
        "flops": flops,
        "latches": len(latches),
        "latch_places": latches,
        "clock_runs": clocks,
        "clocks": list(dict.fromkeys(cell[2] for cell in cells)),
        "first": flop_cells[0],
        "last": flop_cells[-1],
        "blocks": counts,
    }


def paragraph(text):
    # Keep inline literals on one line
    text = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    return textwrap.fill(text, 76, break_on_hyphens=False).replace("\0", " ")


def table(headers, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def order_rows(chains):
    rows = []
    for chain, cells in sorted(chains.items()):
        summary = compact(cells)
        runs = ", then ".join(f"{count} on ``{clock}``" for clock, count in summary["clock_runs"])
        latches = ", ".join(summary["latch_places"]) or "none"
        blocks = ", ".join(f"{name} {count}" for name, count in summary["blocks"].items())
        rows.append([str(chain), f"``{summary['first']}``", f"``{summary['last']}``", runs, latches, blocks])
    return rows


def bits_text(bits):
    return "".join(str(bit) for bit in bits)


def test_steps(instructions, timing, ir_length, reset_instruction, status_length):
    """TAP steps of a memory test from Run-Test/Idle, each with its TMS and
    TDI bits in order, in groups by TAP state"""
    opcodes = {name: opcode for opcode, name, _, _ in instructions}
    lengths = {name: length for _, name, length, _ in instructions}
    for name in (timing["control"], timing["status"]):
        if name not in opcodes:
            raise DescriptionError(f"the interface's instruction table has no {name}")
    if lengths[timing["control"]] != 1:
        raise DescriptionError(f"{timing['control']} is not a one-bit register")

    # Instruction load: Select-DR, Select-IR, Capture-IR, Shift-IR, the
    # opcode least significant bit first, Update-IR, Run-Test/Idle
    def load(name):
        shifted = [int(bit) for bit in reversed(opcodes[name])]
        return ([[1, 1, 0, 0], [0] * (ir_length - 1), [1, 1, 0]],
                [[0, 0, 0, 0], shifted[:-1], shifted[-1:] + [0, 0]])

    # Data scan: Select-DR, Capture-DR, Shift-DR, the bits, Update-DR,
    # Run-Test/Idle
    def scan(bits):
        return [[1, 0, 0], [0] * (len(bits) - 1), [1, 1, 0]], [[0, 0, 0], bits[:-1], bits[-1:] + [0, 0]]

    wait = math.ceil(timing["at_tap"] * timing["tck_mhz"] / timing["core_mhz"] / 100) * 100
    wait_core = wait * timing["core_mhz"] / timing["tck_mhz"]
    if wait_core >= timing["limit"]:
        raise DescriptionError(f"a wait of {wait} TCK cycles is {wait_core:.0f} core cycles, not under "
                               f"{timing['limit']}")
    control, status = timing["control"], timing["status"]
    steps = [
        ("Reset the TAP to Run-Test/Idle", f"``{reset_instruction}`` selected" if reset_instruction else "",
         ([[1] * 5, [0]], [[0] * 6])),
        (f"Load ``{control}``", f"``{opcodes[control]}``", load(control)),
        (f"Write {timing['first']} to the request", f"``{control}``, 1 bit",
         scan([int(timing["first"])])),
        (f"Write {timing['second']} to the request, which starts the run at Update-DR",
         f"``{control}``, 1 bit", scan([int(timing["second"])])),
        ("Wait in Run-Test/Idle", "", ([[0] * wait], [[0] * wait])),
        (f"Load ``{status}``", f"``{opcodes[status]}``", load(status)),
        ("Read done and the fail bits", f"``{status}``, {status_length} bits", scan([0] * status_length)),
    ]
    return steps, wait, wait_core


def tms_text(groups):
    """A TMS or TDI sequence, with a long group of one value counted"""
    parts = []
    for bits in groups:
        if len(bits) > 8 and len(set(bits)) == 1:
            parts.append(f"{len(bits)} x ``{bits[0]}``")
        elif parts and parts[-1].startswith("``"):
            parts[-1] = parts[-1][:-2] + bits_text(bits) + "``"
        elif bits:
            parts.append(f"``{bits_text(bits)}``")
    return ", ".join(parts)


def cycles(groups):
    return sum(len(bits) for bits in groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", help="layouts that the page describes, such as 'final layouts of commit "
                        "897a914', needed to write the page")
    parser.add_argument("--top-chains", required=True, help="chain file of the top level")
    parser.add_argument("--partition-chains", required=True, help="chain file of the partition")
    parser.add_argument("--top-def", help="final DEF of the top level, needed to write the page")
    parser.add_argument("--partition-def", help="final DEF of the partition, needed to write the page")
    parser.add_argument("--package", default="rtl/razorbill_pkg.sv")
    parser.add_argument("--rtl-dir", default="rtl", help="RTL modules")
    parser.add_argument("--top-rtl", default="rtl/razorbill.sv", help="top module, in place of the one in --rtl-dir")
    parser.add_argument("--tap", default="rtl/jtag_tap.sv")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--rst", required=True, help="description to write")
    parser.add_argument("--csv", required=True, help="cell order to write")
    args = parser.parse_args()

    try:
        print("scan description: RTL and documents")
        constants = package_constants(args.package)
        instances = partition_instances(args.top_rtl, constants)
        ir_length, capture, reset_instruction, instructions, idcode = tap_description(args.interface, args.tap)
        timing = test_timing(args.interface, args.specification)
        status_rows = [row for row in instructions if row[1] == timing["status"]]
        status_layout = re.match(r"``\[0\]`` done, ``\[(\d+):1\]`` fail flag", status_rows[0][3]) \
            if status_rows else None
        if not status_layout or int(status_layout.group(1)) != constants["MACROS"] or \
                status_rows[0][2] != constants["MACROS"] + 1:
            raise DescriptionError(f"{args.interface}: {timing['status']} is not done and "
                                   f"{constants['MACROS']} fail flags")
        status_order(args.tap, timing["status"], timing["control"], constants["MACROS"])
        steps, wait, wait_core = test_steps(instructions, timing, ir_length, reset_instruction,
                                            constants["MACROS"] + 1)
        with open(args.specification) as handle:
            modes = [table for table in list_tables(handle.read(), "Clocks, resets and modes")
                     if table and table[0][:3] == ["Mode", "Clocks", "Case analysis"]]
        mode = [row for table in modes for row in table if row[0] == "``mbist``"]
        if len(mode) != 1:
            raise DescriptionError(f"{args.specification}: no mbist mode in 'Clocks, resets and modes'")

        print("scan description: fail bits from the RTL")
        rtl = Rtl(args.rtl_dir, [args.top_rtl, args.tap], constants)
        documented, units = documented_fail_bits(args.interface, args.specification, constants["MACROS"],
                                                 constants["PARTITIONS"])
        numbers = {name: number for number, name in instances.items()}
        fail_rows = fail_bits(rtl, "razorbill", "jtag_tap", "conv_partition", numbers, documented, units)

        print("scan description: chain files")
        top = read_chains(args.top_chains)
        partition = read_chains(args.partition_chains)
        if len(top) != constants["TOP_CHAINS"]:
            raise DescriptionError(f"{args.top_chains}: {len(top)} chains, the package gives "
                                   f"{constants['TOP_CHAINS']}")
        if len(partition) != constants["PART_CHAINS"]:
            raise DescriptionError(f"{args.partition_chains}: {len(partition)} chains, the package gives "
                                   f"{constants['PART_CHAINS']}")

        for option, value in (("--top-def", args.top_def), ("--partition-def", args.partition_def),
                              ("--label", args.label)):
            if not value:
                raise DescriptionError(f"no {option}, so the page cannot be written")
        print("scan description: macro names in the final layouts")
        check_layouts(fail_rows, args.top_def, args.partition_def, "conv_partition", instances.values())
    except (DescriptionError, OSError) as error:
        print(f"scan description: FAIL: {error}")
        sys.exit(1)

    top_summary = {chain: compact(cells) for chain, cells in top.items()}
    partition_summary = {chain: compact(cells) for chain, cells in partition.items()}
    total = constants["TOP_CHAINS"] + constants["PARTITIONS"] * constants["PART_CHAINS"]

    # Chains at the ports
    port_rows = []
    for chain in range(total):
        if chain < constants["TOP_CHAINS"]:
            summary = top_summary[chain]
            source = f"top chain {chain}"
        else:
            number, local = divmod(chain - constants["TOP_CHAINS"], constants["PART_CHAINS"])
            summary = partition_summary[local]
            source = f"``{instances[number]}`` chain {local}"
        port_rows.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", source,
                          str(summary["flops"]), str(summary["latches"]),
                          ", ".join(f"``{clock}``" for clock in summary["clocks"]),
                          "yes" if summary["flops"] % 2 else "no"])
    longest = max(summary["flops"] for summary in list(top_summary.values()) + list(partition_summary.values()))
    flops = sum(summary["flops"] for summary in top_summary.values()) + \
        constants["PARTITIONS"] * sum(summary["flops"] for summary in partition_summary.values())
    latches = sum(summary["latches"] for summary in top_summary.values()) + \
        constants["PARTITIONS"] * sum(summary["latches"] for summary in partition_summary.values())

    lines = [
        f".. Generated by scripts/scan_description.py ({COMMAND}) from the",
        "   chain files and final layouts of both levels, the RTL, the interface",
        "   specification (Memory test and TAP) and the specification. Edit those",
        "   and run the command again, not this file.",
        "",
        "Scan chains, test access port and memory test",
        "=============================================",
        "",
        paragraph(f"This page describes the {args.label}. Razorbill-SCE has {total} scan chains, which hold "
                  f"{flops:,} scan flip-flops and "
                  f"{latches} lockup latches. Chains 0 to {constants['TOP_CHAINS'] - 1} are stitched in the "
                  f"top level. Chain ``c`` from {constants['TOP_CHAINS']} up is chain ``k`` of partition ``p`` "
                  f"for ``c = {constants['TOP_CHAINS']} + {constants['PART_CHAINS']}p + k``, so the "
                  "partition instances share one stitch. The chains are stitched "
                  "by placement, and the flow writes their order to each level's chain file at stitching. The "
                  "final netlist keeps that order, so it holds for these layouts and changes with the next "
                  "ones."),
        "",
        paragraph(f"A full load takes {longest} shift cycles, the length of the longest chain. Every scan "
                  "flip-flop passes the complement of its scan input to the next one, so a chain with an odd "
                  "number of flip-flops gives back the complement of what you shift in. Lockup latches are "
                  "open while their clock is low and add no shift cycle. The scan shift check "
                  "(``make LEVEL-scan-shift``) traces every chain in the final netlist, checks it against the "
                  "chain file and shifts a pattern through it."),
        "",
        "Chains at the ports",
        "-------------------",
        "",
    ]
    lines += table(["Chain", "Input", "Output", "Stitched as", "Flip-flops", "Latches", "Clocks", "Inverts"],
                   [7, 14, 14, 23, 10, 8, 14, 10], port_rows)

    lines += [
        "Order of the cells",
        "------------------",
        "",
        paragraph("Each chain is given by its first and last flip-flop from ``scan_in``, its flip-flops on "
                  "each clock in shift order, its lockup latches, and the flip-flops of each block in the order "
                  "in which the chain first enters the block (own for the level's own registers). The file "
                  "``scan_chains.csv`` beside this page lists every cell of every chain in shift order, "
                  "position 0 nearest to ``scan_in``."),
        "",
        "Top level",
        "~~~~~~~~~",
        "",
    ]
    headers = ["Chain", "First", "Last", "Flip-flops", "Lockup latches", "Blocks"]
    widths = [6, 20, 20, 14, 12, 28]
    lines += table(headers, widths, order_rows(top))
    lines += ["Partition", "~~~~~~~~~", ""]
    lines += table(headers, widths, order_rows(partition))

    lines += [
        "Test access port",
        "----------------",
        "",
        paragraph(f"The instruction register is {ir_length} bits long and captures ``{capture}``."
                  + (f" Test-Logic-Reset selects ``{reset_instruction}``." if reset_instruction else "")
                  + f" The IDCODE is {idcode}."),
        "",
    ]
    tap_rows = [[f"``{opcode}``" if opcode != "others" else "others", f"``{name}``", str(length), register]
                for opcode, name, length, register in instructions]
    lines += table(["Opcode", "Instruction", "Length", "Data register"], [12, 20, 10, 58], tap_rows)

    # Fail bits
    status, control = timing["status"], timing["control"]
    top_count = sum(1 for row in fail_rows if row["partition"] is None)
    lines += [
        "Memory test fail bits",
        "---------------------",
        "",
        paragraph(f"``{status}`` holds the done flag in bit 0 and fail bit ``b`` in bit ``b + 1``. It "
                  f"shifts out least significant bit first, so ``tdo`` gives done first and then fail bits 0 "
                  f"to {constants['MACROS'] - 1} in order. The fail bits read 0 until done is 1. A macro's "
                  "fail bit is set by a read that differs from the expected pattern. A core reset keeps the "
                  "fail bits but clears done, so read them before you reset the core."),
        "",
        paragraph(f"The top's {top_count} macros are named as in its own layout. A partition's "
                  f"{constants['PART_MACROS']} macros are named in the partition's layout by the part of the "
                  "path after the partition instance. Every name below is in the final layout of its level "
                  "with the cell given."),
        "",
    ]
    fail_table = [[str(row["bit"]),
                   "top" if row["partition"] is None else
                   f"partition {row['partition']} (``{instances[row['partition']]}``)",
                   row["label"], f"``{row['cell']}``", f"``{row['path']}``"] for row in fail_rows]
    lines += table(["Bit", "Level", "Macro", "Cell", "Instance path"], [6, 20, 22, 18, 34], fail_table)

    # Test sequence
    pins = ", ".join(item for item in mode[0][2].split(", ") if item.startswith("``"))
    ratio = timing["core_mhz"] / timing["tck_mhz"]
    capture_tck = wait + cycles(steps[5][2][0]) + 3
    limit_tck = math.floor(timing["limit"] / ratio)
    total_tck = sum(cycles(step[2][0]) for step in steps)
    status_length = constants["MACROS"] + 1
    lines += [
        "Running the memory test",
        "-----------------------",
        "",
        paragraph(f"A memory test runs March C- on all {constants['MACROS']} macros at once under the "
                  f"control of the TAP. Run it in the specification's ``mbist`` mode (clocks {mode[0][1]}, "
                  f"{pins}) with the core out of reset."),
        "",
        paragraph("Every step starts and ends in Run-Test/Idle. TMS and TDI are given in the order in which "
                  "they are applied, one bit a TCK cycle, and every register shifts least significant bit "
                  f"first. At {timing['tck_mhz']:g} MHz on TCK and {timing['core_mhz'] / 1000:g} GHz on the core "
                  f"clock, a TCK cycle is {ratio:g} core cycles. The whole sequence takes {total_tck} TCK "
                  f"cycles ({total_tck / timing['tck_mhz']:.2f} us) when done is 1 at the first read."),
        "",
    ]
    step_rows = [[str(number), text, register, tms_text(tms), tms_text(tdi), str(cycles(tms))]
                 for number, (text, register, (tms, tdi)) in enumerate(steps, 1)]
    lines += table(["Step", "Action", "Instruction or register", "TMS", "TDI", "TCK cycles"],
                   [6, 30, 18, 18, 18, 10], step_rows)
    lines += [
        paragraph(f"The run takes {timing['controller']:,} core cycles in the controller. Done reads 0 at "
                  f"every Capture-DR within {timing['busy']:,} core cycles of the Update-DR of step 4, and 1 "
                  f"at every Capture-DR from {timing['at_tap']:,} core cycles after it. Step 5 waits {wait} "
                  f"TCK cycles ({wait_core:,.0f} core cycles, {wait / timing['tck_mhz']:.1f} us), which is the "
                  "run at the TAP rounded up to a hundred TCK cycles. Step 7 then captures the status "
                  f"{capture_tck} TCK cycles ({capture_tck * ratio:,.0f} core cycles) after that Update-DR. "
                  f"The specification's limit of {timing['limit']:,} core cycles is {limit_tck:,} TCK cycles."),
        "",
        paragraph(f"In step 7, sample ``tdo`` at the rising TCK edge of each of the {status_length} shift "
                  f"cycles, which are cycles 4 to {3 + status_length} of the step. The first bit is done, and "
                  "bit ``k + 1`` is fail bit ``k``, the macro of row ``k`` in the table of fail bits. If done "
                  f"is 0, every fail bit reads 0. Repeat step 7 ({cycles(steps[6][2][0])} TCK cycles each) until "
                  f"done is 1, and fail the part if done is not 1 within {limit_tck:,} TCK cycles of the "
                  "Update-DR of step 4. A part passes when done is 1 and every fail bit is 0."),
        "",
        paragraph("The run destroys the contents of every macro. After you have read the fail bits, reset "
                  "the core (``rst_n``) before functional use. A request left at 1 does not start another run "
                  "after the reset."),
        "",
    ]

    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")

    # Every cell in shift order
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/scan_description.py ({COMMAND}) from the {args.label}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "chain", "position", "instance", "kind", "clock"])
        for level, chains in (("razorbill", top), ("conv_partition", partition)):
            for chain, cells in sorted(chains.items()):
                for position, (instance, kind, clock) in enumerate(cells):
                    writer.writerow([level, chain, position, instance, kind, clock])

    print(f"scan description: {total} chains, {flops} flip-flops, {latches} lockup latches, "
          f"{len(instructions)} TAP instructions")
    print(f"scan description: {args.rst} and {args.csv}")


if __name__ == "__main__":
    main()
