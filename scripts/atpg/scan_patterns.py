#!/usr/bin/env python3
"""Scan pattern simulation through the chains"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

# Keep the source folder free of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
import netlist  # noqa: E402

FLOP = re.compile(r"SDFH\w*")
LATCH = re.compile(r"DLL\w*")
GATE = re.compile(r"ICG\w*")
CLOCK_PATH = re.compile(r"(BUF|HB|INV|CKINV)\w*")
HALF_PERIOD = 5


class PatternError(Exception):
    pass


def plain(name):
    """Name of a cut point as the chain files give it"""
    return name.lstrip("\\").replace("\\", "")


def read_chains(path, level):
    """Flip-flops of every chain from scan input to scan output, and the latches.

    Reads a stitch's chain file, or with a level the chain table of the scan
    description (level, chain, position, instance, kind, clock)."""
    chains = {}
    latches = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if level:
                fields = line.rstrip("\n").split(",")
                if fields[0] != level:
                    continue
                if len(fields) != 6:
                    raise PatternError(f"{path}:{number}: cannot read '{line.strip()}'")
                kind = {"flip-flop": "SDFH", "lockup latch": "DLL"}.get(fields[4], fields[4])
                fields = fields[1:4] + [kind]
            else:
                fields = line.split()
            if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise PatternError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, instance, cell = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
            if FLOP.fullmatch(cell):
                chains.setdefault(chain, []).append((position, instance))
            elif LATCH.fullmatch(cell):
                latches.add(instance)
            else:
                raise PatternError(f"{path}:{number}: {cell} is neither a scan flip-flop nor a latch")
    if not chains:
        raise PatternError(f"{path} holds no chain{' of ' + level if level else ''}")
    if sorted(chains) != list(range(len(chains))):
        raise PatternError(f"{path}: chains are not numbered from 0 without gaps")
    return [[instance for _, instance in sorted(chains[chain])] for chain in sorted(chains)], latches


def clock_gates(module, models, flops):
    """Clock gate of every gated flip-flop, through the clock tree's buffers and inverters"""
    masters = {}
    for path in models:
        for name, model in netlist.read_modules(path, ports_only=True).items():
            masters[name] = model.ports
    design = netlist.Design(module, masters)
    instances = {netlist.instance_name(name): name for name in design.masters}
    gates = {}
    for flop in flops:
        if flop not in instances:
            raise PatternError(f"the netlist has no flip-flop {flop}")
        net = design.pins[instances[flop]]["CLK"]
        for _ in range(64):
            source = design.driver(net)
            if source[0] in ("port", "const"):
                break
            master = design.masters[source[0]]
            if GATE.fullmatch(master):
                gates[flop] = netlist.instance_name(source[0])
                break
            if not CLOCK_PATH.fullmatch(master):
                raise PatternError(f"the clock of {flop} passes {master} ({source[0]})")
            net = design.pins[source[0]]["A"]
        else:
            raise PatternError(f"the clock of {flop} passes more than 64 cells")
    return gates


def word_value(vector):
    """Value of one input of a pattern: a sign, then words of 64 bits, most significant first"""
    if not vector or vector[0] != "+":
        raise PatternError(f"cannot read the input value {vector}")
    value = 0
    for word in vector[1:]:
        value = (value << 64) | int(word)
    return value


def bits(value, width):
    return [(value >> index) & 1 for index in range(width)]


def width(port):
    return abs(port["from"] - port["to"]) + 1


def port_bit(name, port, index):
    low = min(port["from"], port["to"])
    return name if width(port) == 1 and port["from"] == 0 else f"{name}[{low + index}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True, help="generator's test vectors (JSON)")
    parser.add_argument("--chains", required=True, help="chain file of the netlist")
    parser.add_argument("--level", help="level of the chain table, where --chains is the scan description's")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=10, help="patterns to simulate, spread over the set")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--held-high", nargs="*", default=["rst_n"], help="inputs held at 1")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compilation and run each")
    args = parser.parse_args()

    try:
        run(args)
    except (PatternError, netlist.NetlistError, OSError, KeyError, ValueError,
            subprocess.TimeoutExpired) as error:
        print(f"patterns: FAIL: {error}")
        sys.exit(1)


def run(args):
    chains, latches = read_chains(args.chains, args.level)
    flops = {instance: (chain, position) for chain, members in enumerate(chains)
             for position, instance in enumerate(members)}
    length = max(len(members) for members in chains)
    print(f"patterns: {len(chains)} chains, {len(flops)} flip-flops, {len(latches)} latches, {length} shift cycles")

    # Ports of the netlist's top, and the clock gate of every flip-flop
    modules = netlist.read_modules(args.netlist)
    if len(modules) != 1:
        raise PatternError(f"{args.netlist} must hold exactly one module, it holds {len(modules)}")
    top, module = next(iter(modules.items()))
    ports = module.ports
    gates = clock_gates(module, args.models, flops)
    print(f"patterns: {len(gates)} flip-flops behind {len(set(gates.values()))} clock gates")
    for name in (args.clock, args.scan_enable, args.scan_in, args.scan_out, *args.held_high):
        if name not in ports:
            raise PatternError(f"{top} has no port {name}")
    scan_width = abs(ports[args.scan_in][1] - ports[args.scan_in][2]) + 1
    if scan_width != len(chains) or ports[args.scan_out][0] != "output":
        raise PatternError(f"{top} has {scan_width} scan inputs for {len(chains)} chains")

    with open(args.patterns) as handle:
        data = json.load(handle)
    inputs, outputs, patterns = data["inputs"], data["outputs"], data["coverageList"]
    if not patterns:
        raise PatternError(f"{args.patterns} holds no pattern")
    count = min(args.count, len(patterns))
    chosen = sorted({round(index * (len(patterns) - 1) / max(count - 1, 1)) for index in range(count)})

    # Sort the generator's inputs and outputs into ports, chain cells and the rest
    applied, loaded, skipped_in = [], [], []
    for order, port in enumerate(inputs):
        name = plain(port["name"])
        if name in ports and ports[name][0] == "input":
            applied.append((order, name, port))
        elif name in flops and width(port) == 1:
            loaded.append((order, name))
        elif name in latches:
            continue
        else:
            skipped_in.append(name)
    compared, captured, skipped_out = [], [], []
    enables = {}
    offset = 0
    for port in outputs:
        name = plain(port["name"])
        target = name[:-2] if name.endswith(".d") else None
        if name in ports and ports[name][0] == "output" and name != args.scan_out:
            compared.append((offset, name, port))
        elif target in flops and width(port) == 1:
            captured.append((offset, target))
        elif target in set(gates.values()) and width(port) == 1:
            enables[target] = offset
        elif name != args.scan_out and target not in latches:
            skipped_out.append(name)
        offset += width(port)
    output_width = offset
    print(f"patterns: {len(patterns)} in the set, simulating {len(chosen)}")
    print(f"patterns: {len(applied)} ports driven, {len(loaded)} flip-flops loaded, "
          f"{len(compared)} ports compared, {len(captured)} flip-flops unloaded")
    if set(gates.values()) - set(enables):
        raise PatternError(f"the patterns give no enable for {len(set(gates.values()) - set(enables))} clock gates")
    if len(loaded) != len(flops) or len(captured) != len(flops):
        raise PatternError(f"the patterns load {len(loaded)} and unload {len(captured)} "
                           f"of the {len(flops)} flip-flops of the chain file")
    if skipped_in:
        print(f"patterns: {len(skipped_in)} cut inputs cannot be set through the chains and are left "
              f"to the netlist: {', '.join(skipped_in[:6])}{' ...' if len(skipped_in) > 6 else ''}")
    if skipped_out:
        print(f"patterns: {len(skipped_out)} cut outputs cannot be observed and are not compared: "
              f"{', '.join(skipped_out[:6])}{' ...' if len(skipped_out) > 6 else ''}")

    # Shift data, primary values and expected responses of every chosen pattern
    stimulus = []
    holds = []
    for number in chosen:
        pattern = patterns[number]
        values = [word_value(vector) for vector in pattern["vector"]]
        if len(values) != len(inputs):
            raise PatternError(f"pattern {number} has {len(values)} inputs, the set lists {len(inputs)}")
        response = int(pattern["goldenOutput"], 16)
        if response >> output_width:
            raise PatternError(f"pattern {number}: the expected output is wider than {output_width} bits")
        response = bits(response, output_width)

        # A flip-flop inverts its scan input, so flip-flop k of a chain
        # (counting from 1 at the scan input) holds the bit shifted in
        # at cycle length - k, inverted k times
        load = [[0] * length for _ in chains]
        for order, name in loaded:
            chain, position = flops[name]
            load[chain][length - 1 - position] = values[order] ^ ((position + 1) & 1)

        # The generator takes every flip-flop to capture its D input. One
        # behind a clock gate whose enable is expected low holds its loaded
        # value instead.
        state = {name: values[order] for order, name in loaded}
        held = 0
        expect = [[0] * length for _ in chains]
        care = [[0] * length for _ in chains]
        for offset, name in captured:
            chain, position = flops[name]
            value = response[offset] ^ 1
            if name in gates and not response[enables[gates[name]]]:
                value = state[name]
                held += 1

            # Flip-flop k of n shows at the scan output after n - k shifts,
            # having passed n - k more flip-flops
            shifts = len(chains[chain]) - 1 - position
            expect[chain][shifts] = value ^ (shifts & 1)
            care[chain][shifts] = 1
        holds.append(held)

        drive = {}
        for order, name, port in applied:
            for index, value in enumerate(bits(values[order], width(port))):
                drive[port_bit(name, port, index)] = value
        observe = {}
        for offset, name, port in compared:
            for index in range(width(port)):
                observe[port_bit(name, port, index)] = response[offset + index]
        stimulus.append((number, load, expect, care, drive, observe))

    print(f"patterns: gated flip-flops expected to hold: {', '.join(map(str, holds))}")
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_patterns_tb.v")
    write_bench(bench, top, ports, args, chains, length, stimulus)
    print(f"patterns: bench {bench}")
    simulate(args, bench, len(chosen))


def literal(values):
    """Verilog literal of a bit list, element 0 as the least significant bit"""
    return f"{len(values)}'b" + "".join(str(value) for value in reversed(values))


def write_bench(path, top, ports, args, chains, length, stimulus):
    lines = ["// Generated by scripts/atpg/scan_patterns.py", "", "`timescale 1ns/1ps", "",
             "module scan_patterns_tb;", ""]
    driven = [name for name, (direction, _, _) in ports.items() if direction == "input"]
    for name, (direction, msb, lsb) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {kind}{vector} {netlist_name(name)};")
    lines += ["", "  integer failures;", "  integer mismatches;", "  integer unknown;", "  integer shift;",
              f"  reg [{length - 1}:0] load [0:{len(chains) - 1}];",
              f"  reg [{length - 1}:0] expected [0:{len(chains) - 1}];",
              f"  reg [{length - 1}:0] care [0:{len(chains) - 1}];", ""]
    connections = ",\n".join(f"    .{netlist_name(name)}({netlist_name(name)})" for name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines += [
        "  task pulse;",
        "    begin",
        f"      #{HALF_PERIOD} {args.clock} = 1'b1;",
        f"      #{HALF_PERIOD} {args.clock} = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  // Shift every chain, loading the next pattern as the last is unloaded",
        "  task shift_chains;",
        "    input check;",
        "    integer chain;",
        "    begin",
        f"      {args.scan_enable} = 1'b1;",
        f"      for (shift = 0; shift < {length}; shift = shift + 1) begin",
        "        #1;",
        f"        for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin",
        f"          if (check && care[chain][shift] && {args.scan_out}[chain] !== expected[chain][shift]) begin",
        "            mismatches = mismatches + 1;",
        f"            if ({args.scan_out}[chain] === 1'bx) unknown = unknown + 1;",
        "            if (mismatches <= 4)",
        f"              $display(\"patterns: chain %0d, shift %0d: got %b, expected %b\", chain, shift, "
        f"{args.scan_out}[chain], expected[chain][shift]);",
        "          end",
        f"          {args.scan_in}[chain] = load[chain][shift];",
        "        end",
        "        pulse;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    failures = 0;",
    ]
    for name in driven:
        value = "1'b1" if name in args.held_high else "0"
        lines.append(f"    {netlist_name(name)} = {value};")
    lines.append("")

    for step, (number, load, expect, care, drive, observe) in enumerate(stimulus):
        lines.append(f"    // Pattern {number}")
        for chain in range(len(chains)):
            lines.append(f"    load[{chain}] = {literal(load[chain])};")
        lines.append(f"    shift_chains({0 if step == 0 else 1});")
        if step:
            lines += ["    if (mismatches) failures = failures + 1;",
                      f"    $display(\"patterns: pattern {stimulus[step - 1][0]}, %0d mismatches, %0d of them X\", "
                      "mismatches, unknown);"]
        lines.append("    mismatches = 0;")
        lines.append("    unknown = 0;")
        for chain in range(len(chains)):
            lines.append(f"    expected[{chain}] = {literal(expect[chain])};")
            lines.append(f"    care[{chain}] = {literal(care[chain])};")
        lines.append(f"    {args.scan_enable} = 1'b0;")
        for name, value in drive.items():
            lines.append(f"    {netlist_name(name)} = 1'b{value};")
        lines.append("    #2;")
        for name, value in observe.items():
            lines += [f"    if ({netlist_name(name)} !== 1'b{value}) begin",
                      "      mismatches = mismatches + 1;",
                      f"      if ({netlist_name(name)} === 1'bx) unknown = unknown + 1;",
                      f"      if (mismatches <= 4) $display(\"patterns: {name} is %b, expected {value}\", "
                      f"{netlist_name(name)});",
                      "    end"]
        lines += ["    #1;", "    pulse;", ""]

    # Unload the last pattern with nothing behind it
    for chain in range(len(chains)):
        lines.append(f"    load[{chain}] = {length}'b0;")
    lines += ["    shift_chains(1);",
              "    if (mismatches) failures = failures + 1;",
              f"    $display(\"patterns: pattern {stimulus[-1][0]}, %0d mismatches, %0d of them X\", mismatches, unknown);",
              f"    $display(\"patterns: %0d passed, %0d failed\", {len(stimulus)} - failures, failures);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def netlist_name(name):
    """A port bit or name as Verilog source, escaped where needed"""
    base, _, index = name.partition("[")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", base):
        return name
    return f"\\{base} " + (f"[{index}" if index else "")


def simulate(args, bench, expected):
    binary = os.path.join(args.work, "scan_patterns.vvp")
    start = time.time()
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_patterns_tb",
               *args.models, args.netlist, bench]
    print(f"patterns: compiling {len(args.models) + 2} files")
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise PatternError(f"the compiler exited {result.returncode}")
    print(f"patterns: compiled in {time.time() - start:.0f} s, running")
    log = os.path.join(args.work, "scan_patterns.log")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    with open(log) as handle:
        text = handle.read()
    print(text, end="")
    closing = re.findall(r"^patterns: (\d+) passed, (\d+) failed$", text, re.M)
    if result.returncode != 0 or not closing:
        raise PatternError(f"the simulator exited {result.returncode} without a closing line")
    passed, failed = map(int, closing[-1])
    if passed + failed != expected:
        raise PatternError(f"the simulator reported {passed + failed} patterns of {expected}")
    print(f"patterns: {'PASS' if failed == 0 else 'FAIL'} in {time.time() - start:.0f} s")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
