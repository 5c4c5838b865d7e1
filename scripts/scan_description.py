#!/usr/bin/env python3
"""Scan chain and TAP description"""

import argparse
import csv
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
        text = handle.read()
    constants = {}
    for name in ("PARTITIONS", "TOP_CHAINS", "PART_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise DescriptionError(f"{path}: no {name}")
        constants[name] = int(match.group(1))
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
    return textwrap.fill(text, 76, break_on_hyphens=False)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-chains", required=True, help="chain file of the top level")
    parser.add_argument("--partition-chains", required=True, help="chain file of the partition")
    parser.add_argument("--package", default="rtl/razorbill_pkg.sv")
    parser.add_argument("--top-rtl", default="rtl/razorbill.sv")
    parser.add_argument("--tap", default="rtl/jtag_tap.sv")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--rst", required=True, help="description to write")
    parser.add_argument("--csv", required=True, help="cell order to write")
    args = parser.parse_args()

    try:
        constants = package_constants(args.package)
        instances = partition_instances(args.top_rtl, constants)
        top = read_chains(args.top_chains)
        partition = read_chains(args.partition_chains)
        if len(top) != constants["TOP_CHAINS"]:
            raise DescriptionError(f"{args.top_chains}: {len(top)} chains, the package gives "
                                   f"{constants['TOP_CHAINS']}")
        if len(partition) != constants["PART_CHAINS"]:
            raise DescriptionError(f"{args.partition_chains}: {len(partition)} chains, the package gives "
                                   f"{constants['PART_CHAINS']}")
        ir_length, capture, reset_instruction, instructions, idcode = tap_description(args.interface, args.tap)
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
        "   chain files of both levels, the RTL and the instruction table of the",
        "   interface specification (Memory test and TAP). Edit those and run the",
        "   command again, not this file.",
        "",
        "Scan chains and test access port",
        "================================",
        "",
        paragraph(f"Razorbill-SCE has {total} scan chains, which hold {flops:,} scan flip-flops and "
                  f"{latches} lockup latches. Chains 0 to {constants['TOP_CHAINS'] - 1} are stitched in the "
                  f"top level. Chain ``c`` from {constants['TOP_CHAINS']} up is chain ``k`` of partition ``p`` "
                  f"for ``c = {constants['TOP_CHAINS']} + {constants['PART_CHAINS']}p + k``, so the "
                  "partition instances share one stitch. The chains are stitched "
                  "by placement, so their order holds for the layout that this page was generated from and "
                  "changes with the next one."),
        "",
        paragraph(f"A full load takes {longest} shift cycles, the length of the longest chain. Every scan "
                  "flip-flop passes the complement of its scan input to the next one, so a chain with an odd "
                  "number of flip-flops gives back the complement of what you shift in. Lockup latches are "
                  "open while their clock is low and add no shift cycle. The scan shift check "
                  "(``make LEVEL-scan-shift``) traces every chain in the placed netlist and shifts a pattern "
                  "through it."),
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

    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")

    # Every cell in shift order
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/scan_description.py ({COMMAND})\n")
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
