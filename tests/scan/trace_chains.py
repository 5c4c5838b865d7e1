#!/usr/bin/env python3
"""Scan chains of a netlist against the stitch's chain files"""

import argparse
import os
import re
import sys

# Keep the source folder free of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Cells that a scan path may cross: name pattern, inverting, value that the
# other inputs must hold in test mode (None for one-input cells)
PATH_CELLS = [
    (re.compile(r"(BUF|HB)\w*"), False, None),
    (re.compile(r"(INV|CKINV)\w*"), True, None),
    (re.compile(r"AND\d\w*"), False, "1"),
    (re.compile(r"NAND\d\w*"), True, "1"),
    (re.compile(r"OR\d\w*"), False, "0"),
    (re.compile(r"NOR\d\w*"), True, "0"),
]

# Chain elements: data pin, output pin, inversion from one to the other, kind
ELEMENTS = [
    (re.compile(r"SDFH\w*"), "SI", "QN", True, "flop"),
    (re.compile(r"DLL\w*"), "D", "Q", False, "latch"),
]

# Static values of the test ports during shift
TEST_PORTS = {"test_mode": "1", "scan_en": "1"}


class ChainError(Exception):
    pass


def element_kind(master):
    for pattern, data, output, inverting, kind in ELEMENTS:
        if pattern.fullmatch(master):
            return data, output, inverting, kind
    return None


def path_cell(master):
    for pattern, inverting, side in PATH_CELLS:
        if pattern.fullmatch(master):
            return inverting, side
    return None


def read_chain_file(path):
    """Chains of a chain file: {chain: [(position, instance, cell, clock), ...]} in order"""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ChainError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, instance, cell, clock = fields
            chains.setdefault(int(chain), []).append((int(position), netlist.instance_name(instance), cell, clock))
    result = {}
    for chain, entries in chains.items():
        entries.sort()
        positions = [entry[0] for entry in entries]
        if len(set(positions)) != len(positions):
            raise ChainError(f"{path}: chain {chain} repeats a position")
        result[chain] = entries
    return result


class Tracer:
    def __init__(self, designs, chain_files):
        self.designs = designs
        self.chain_files = chain_files
        self.summaries = {}

    def static_value(self, design, net):
        """Value of a net in shift, through buffers and inverters"""
        inverted = False
        for _ in range(64):
            source = design.driver(net)
            if source[0] == "const":
                value = source[1]
                break
            if source[0] == "port":
                name = re.sub(r"\[\d+\]$", "", source[1])
                if name not in TEST_PORTS:
                    return None
                value = TEST_PORTS[name]
                break
            instance, pin = source
            master = design.masters[instance]
            if master.startswith("TIEHI"):
                value = "1"
                break
            if master.startswith("TIELO"):
                value = "0"
                break
            cell = path_cell(master)
            if cell is None or cell[1] is not None:
                return None
            inverted ^= cell[0]
            net = design.pins[instance]["A"]
        else:
            return None
        if value not in "01":
            return None
        return str(int(value) ^ inverted)

    def clock_port(self, design, net):
        """Input port behind a clock net, through buffers, inverters and clock gates"""
        for _ in range(64):
            source = design.driver(net)
            if source[0] == "port":
                return source[1]
            if source[0] == "const":
                return None
            instance, pin = source
            master = design.masters[instance]
            if master.startswith("ICG"):
                net = design.pins[instance]["CLK"]
            elif path_cell(master) and path_cell(master)[1] is None:
                net = design.pins[instance]["A"]
            else:
                return None
        return None

    def back(self, design, net, where):
        """Walk from a net back to the element that drives it.

        Returns the source and the inversion of the path: ('port', bit) or
        (instance, output pin bit)."""
        inverted = False
        for _ in range(256):
            source = design.driver(net)
            if source[0] == "const":
                raise ChainError(f"{where}: net {net} is tied to {source[1]}")
            if source[0] == "port":
                return source, inverted
            instance, pin = source
            master = design.masters[instance]
            if element_kind(master) or master in self.designs:
                return source, inverted
            cell = path_cell(master)
            if cell is None:
                raise ChainError(f"{where}: {instance} ({master}) drives {net} on the scan path")
            cell_inverting, side = cell
            inputs = [bit for bit in design.pins[instance] if bit not in design.outputs[instance]]
            through = None
            for bit in inputs:
                if side is not None and self.static_value(design, design.pins[instance][bit]) == side:
                    continue
                if through is not None:
                    raise ChainError(f"{where}: {instance} ({master}) has no single input open in shift")
                through = bit
            if through is None:
                raise ChainError(f"{where}: {instance} ({master}) is constant in shift")
            inverted ^= cell_inverting
            net = design.pins[instance][through]
        raise ChainError(f"{where}: scan path of more than 256 cells at {net}")

    def chain(self, module_name, chain):
        """Trace one chain of a module from scan_out back to scan_in"""
        key = (module_name, chain)
        if key in self.summaries:
            return self.summaries[key]
        design = self.designs[module_name]
        where = f"{module_name} chain {chain}"
        net = f"scan_out[{chain}]"
        own = []
        segments = []
        flops = 0
        latches = 0
        inverted = False
        clocks = []
        visited = set()
        while True:
            source, path_inverted = self.back(design, net, where)
            inverted ^= path_inverted
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    raise ChainError(f"{where}: starts at port {source[1]}, not scan_in[{chain}]")
                break
            instance, pin = source
            master = design.masters[instance]
            if master in self.designs:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ChainError(f"{where}: passes through {instance} pin {pin}")
                block_chain = int(match.group(1))
                summary = self.chain(master, block_chain)
                flops += summary["flops"]
                latches += summary["latches"]
                inverted ^= summary["inverting"]
                clocks += [self.clock_port(design, design.pins[instance][port]) for port in summary["clocks"]]
                segments.append(f"{instance} chain {block_chain}")
                net = design.pins[instance][f"scan_in[{block_chain}]"]
                continue
            data, output, element_inverting, kind = element_kind(master)
            if instance in visited:
                raise ChainError(f"{where}: closes a loop at {instance}")
            visited.add(instance)
            if pin != output:
                raise ChainError(f"{where}: reaches {instance} at pin {pin}, not {output}")
            clock = self.clock_port(design, design.pins[instance]["CLK"])
            own.append((instance, master, clock))
            clocks.append(clock)
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            inverted ^= element_inverting
            net = design.pins[instance][data]
        own.reverse()
        self.compare(module_name, chain, own)
        if own:
            segments.append(f"{len(own)} cells of its own")
        summary = {
            "flops": flops,
            "latches": latches,
            "inverting": inverted,
            "clocks": sorted(set(filter(None, clocks))),
            "segments": list(reversed(segments)),
        }
        self.summaries[key] = summary
        return summary

    def compare(self, module_name, chain, own):
        """The netlist's order of a chain against the chain file"""
        listed = self.chain_files.get(module_name, {}).get(chain, [])
        if not own and not listed:
            return
        for found, entry in zip(own, listed):
            instance, master, clock = found
            position, name, cell, listed_clock = entry
            if name != instance:
                raise ChainError(
                    f"{module_name} chain {chain}, position {position}: the netlist has {instance}, "
                    f"the chain file has {name}")
            # Placement resizes cells after the stitch, so only the kind must agree
            if element_kind(cell) != element_kind(master):
                raise ChainError(f"{module_name} chain {chain}, position {position}: {instance} is {master}, "
                                 f"the chain file says {cell}")
            if clock != listed_clock:
                raise ChainError(f"{module_name} chain {chain}, position {position}: {instance} is clocked "
                                 f"by {clock}, the chain file says {listed_clock}")
        if len(own) != len(listed):
            raise ChainError(f"{module_name} chain {chain}: {len(own)} cells in the netlist, "
                             f"{len(listed)} in the chain file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for their ports")
    parser.add_argument("--chains", nargs="+", required=True, metavar="MODULE=FILE",
                        help="chain file of each netlist module")
    parser.add_argument("--expect", required=True, help="expectation file for the shift bench")
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its blocks")
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.models:
            for name, module in netlist.read_modules(path, ports_only=True).items():
                masters[name] = module.ports
        modules = {}
        top_name = None
        for path in args.netlists:
            print(f"trace: reading {path}")
            read = netlist.read_modules(path)
            top_name = top_name or next(iter(read), None)
            modules.update(read)
        for name, module in modules.items():
            masters[name] = module.ports
        designs = {name: netlist.Design(module, masters) for name, module in modules.items()}

        chain_files = {}
        for item in args.chains:
            module_name, _, path = item.partition("=")
            if module_name not in designs:
                raise ChainError(f"no netlist module {module_name} for {path}")
            chain_files[module_name] = read_chain_file(path)

        tracer = Tracer(designs, chain_files)
        scan_out = designs[top_name].module.ports.get("scan_out") if top_name else None
        if scan_out is None or scan_out[1] is None:
            raise ChainError(f"{top_name} has no scan_out bus")
        count = abs(scan_out[1] - scan_out[2]) + 1
        lines = []
        for chain in range(count):
            summary = tracer.chain(top_name, chain)
            polarity = "inverting" if summary["inverting"] else "not inverting"
            print(f"trace: chain {chain}: {summary['flops']} flip-flops, {summary['latches']} lockup latches, "
                  f"{polarity}, {'+'.join(summary['clocks'])}, through {', '.join(summary['segments'])}")
            lines.append(f"{chain} {summary['flops']} {summary['latches']} {int(summary['inverting'])}")

        # Every chain file entry and every scan flip-flop must be on a chain
        for module_name, chains in chain_files.items():
            for chain in chains:
                if (module_name, chain) not in tracer.summaries:
                    raise ChainError(f"{module_name} chain {chain} of the chain file reaches no scan output")
            design = designs[module_name]
            on_chains = {entry[1] for chain in chains.values() for entry in chain}
            loose = [name for name, master in design.masters.items()
                     if element_kind(master) and element_kind(master)[3] == "flop" and name not in on_chains]
            if loose:
                raise ChainError(f"{module_name}: {len(loose)} scan flip-flops on no chain, {loose[0]} first")
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"trace: FAIL: {error}")
        sys.exit(1)

    with open(args.expect, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"trace: {count} chains agree with the chain files, written to {args.expect}")


if __name__ == "__main__":
    main()
