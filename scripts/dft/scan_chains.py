#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write the shift testbench's set-up."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, pass_through, read_liberty, read_verilog

SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"
GATE_CLOCK = "CLK"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.invert = False
        self.output = None
        self.clocks = set()
        self.blocks = []


class Level:
    """One module with its nets, loads and drivers."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.driver = {}
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        self.scan_outputs = set()
        for target, source in module.assigns:
            self.loads[source].append(("assign", target))
            self.driver[target] = ("assign", source)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance, pin), bits):
                    if self.is_output(instance, pin):
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads[net].append((instance, pin_bit))

    def pin_bits(self, instance, pin):
        if instance.master in self.blocks:
            return self.blocks[instance.master].module.bits(pin)
        return [pin]

    def is_output(self, instance, pin):
        if instance.master in self.cells:
            return pin in self.cells[instance.master].outputs
        if instance.master in self.blocks:
            return self.blocks[instance.master].module.directions.get(pin) == "output"
        return False

    def net_of(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        names = self.pin_bits(instance, pin)
        for name, net in zip(names, bits):
            if name == pin_bit:
                return net
        return None

    def is_scan_flop(self, instance):
        cell = self.cells.get(instance.master)
        return bool(cell and cell.flop and SCAN_DATA in cell.inputs and SCAN_ENABLE in cell.inputs)

    def flop_outputs(self, instance):
        cell = self.cells[instance.master]
        state = cell.flop["state"]
        starts = []
        for pin, function in cell.outputs.items():
            net = self.net_of(instance, pin)
            if net is None:
                continue
            function = re.sub(r"[\s()]", "", function)
            if function == state[0]:
                starts.append((net, False))
            elif len(state) > 1 and function == state[1]:
                starts.append((net, True))
        return starts

    def successors(self, starts):
        """Scan data loads reached from nets through buffers and inverters."""
        found = []
        seen = set()
        pending = list(starts)
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("output", net, invert))
            for load, pin in self.loads.get(net, []):
                if load == "assign":
                    pending.append((pin, invert))
                    continue
                if load.master in self.blocks:
                    if self.blocks[load.master].chain_at(pin):
                        found.append(("block", (load, pin), invert))
                    continue
                cell = self.cells.get(load.master)
                if cell is None:
                    continue
                if self.is_scan_flop(load):
                    if pin == SCAN_DATA:
                        found.append(("flop", load, invert))
                    continue
                through = pass_through(cell)
                if through and through[0] == pin:
                    output = next(iter(cell.outputs))
                    target = self.net_of(load, output)
                    if target is not None:
                        pending.append((target, invert ^ through[1]))
        return found

    def clock_root(self, net):
        """Port that clocks a net, and whether the path inverts it."""
        invert = False
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None:
                return None, invert
            if source[0] == "port":
                return source[1], invert
            if source[0] == "assign":
                net = source[1]
                continue
            instance, _pin = source
            cell = self.cells.get(instance.master)
            if cell is None:
                return None, invert
            if cell.clock_gate:
                net = self.net_of(instance, GATE_CLOCK)
                continue
            through = pass_through(cell)
            if not through:
                return None, invert
            invert ^= through[1]
            net = self.net_of(instance, through[0])
        return None, invert


class Block:
    """A level whose chains have been traced, as seen from the level above."""

    def __init__(self, level, chains, scan_in, scan_out):
        self.level = level
        self.module = level.module
        self.chains = {chain.input_bit: chain for chain in chains}
        self.scan_in = scan_in
        self.scan_out = scan_out

    def chain_at(self, pin_bit):
        return self.chains.get(pin_bit)


def flop_clock(level, flop):
    cell = level.cells[flop.master]
    clocked_on = cell.flop.get("clocked_on", "").replace(" ", "")
    falling = clocked_on.startswith("!")
    pin = re.sub(r"[!()]", "", clocked_on)
    net = level.net_of(flop, pin)
    root, invert = level.clock_root(net) if net else (None, False)
    return root, falling ^ invert


def trace(level, scan_in, scan_out, errors):
    chains = []
    used = {}
    level.scan_outputs = set(level.module.bits(scan_out))
    inputs = level.module.bits(scan_in)
    for index, input_bit in enumerate(reversed(inputs)):
        chain = Chain(index)
        chain.input_bit = input_bit
        chains.append(chain)
        starts = [(input_bit, False)]
        while True:
            found = level.successors(starts)
            if not found:
                errors.append(f"chain {index}: ends after {len(chain.flops)} flops, "
                              f"no scan load on {[net for net, _ in starts]}")
                break
            if len(found) > 1:
                names = [item[1].name if item[0] == "flop" else str(item[1]) for item in found]
                errors.append(f"chain {index}: forks after {len(chain.flops)} flops into {names[:4]}")
                break
            kind, item, invert = found[0]
            if kind == "output":
                chain.output = item
                chain.invert = invert
                break
            if kind == "flop":
                if item.name in used:
                    errors.append(f"chain {index}: {item.name} already on chain {used[item.name]}")
                    break
                used[item.name] = index
                chain.flops.append(item.name)
                root, falling = flop_clock(level, item)
                chain.clocks.add((root, falling))
                starts = [(net, invert ^ flop_invert) for net, flop_invert in level.flop_outputs(item)]
                continue
            instance, pin_bit = item
            block = level.blocks[instance.master]
            inner = block.chain_at(pin_bit)
            key = (instance.name, pin_bit)
            if key in used:
                errors.append(f"chain {index}: {instance.name} {pin_bit} entered twice")
                break
            used[key] = index
            chain.blocks.append((instance.name, inner.index, len(chain.flops), len(inner.flops)))
            chain.flops += [f"{instance.name}/{name}" for name in inner.flops]
            for root, falling in inner.clocks:
                outer_net = level.net_of(instance, root) if root else None
                outer_root, outer_invert = level.clock_root(outer_net) if outer_net else (None, False)
                chain.clocks.add((outer_root, falling ^ outer_invert))
            net = level.net_of(instance, inner.output)
            if net is None:
                errors.append(f"chain {index}: {instance.name} {inner.output} is not connected")
                break
            starts = [(net, invert ^ inner.invert)]

    # Every register on exactly one chain
    for instance in level.module.instances:
        cell = level.cells.get(instance.master)
        if cell and cell.sequential and not cell.clock_gate:
            if not level.is_scan_flop(instance):
                errors.append(f"{instance.name} ({instance.master}) is not a scan flop")
            elif instance.name not in used:
                errors.append(f"{instance.name} is on no chain")
        elif instance.master in level.blocks:
            for pin_bit in level.blocks[instance.master].chains:
                if (instance.name, pin_bit) not in used:
                    errors.append(f"{instance.name} chain at {pin_bit} is on no chain of this level")

    outputs = list(reversed(level.module.bits(scan_out)))
    for chain in chains:
        expected = outputs[chain.index] if chain.index < len(outputs) else None
        if chain.output is not None and chain.output != expected:
            errors.append(f"chain {chain.index}: leaves at {chain.output}, not {expected}")
        if len(chain.clocks) != 1:
            errors.append(f"chain {chain.index}: clocks {sorted(map(str, chain.clocks))}")
        elif next(iter(chain.clocks))[0] is None:
            errors.append(f"chain {chain.index}: a flop's clock does not come from a port")
        elif next(iter(chain.clocks))[1]:
            errors.append(f"chain {chain.index}: falling-edge chain")
    if len(outputs) != len(chains):
        errors.append(f"{len(chains)} scan inputs but {len(outputs)} scan outputs")
    return chains


def write_testbench_files(level, chains, clocks, resets, scan_in, scan_out, folder):
    module = level.module
    clock_index = {name: index for index, name in enumerate(clocks)}
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverts = ", ".join(str(int(chain.invert)) for chain in chains)
    chain_clocks = ", ".join(str(clock_index[next(iter(chain.clocks))[0]]) for chain in chains)
    command = " ".join(Path(sys.argv[0]).name if index == 0 else argument
                       for index, argument in enumerate(sys.argv))
    with open(folder / "scan_params.svh", "w") as handle:
        handle.write(f"// Written by {command}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CLOCKS = {len(clocks)};\n")
        handle.write(f"localparam int RESETS = {len(resets)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{chain_clocks}}};\n")
        handle.write(f"localparam int LONGEST = {max(len(chain.flops) for chain in chains)};\n")
        handle.write(f'localparam string LEVEL = "{module.name}";\n')

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clock_index:
            connections.append(f".{port}(clock[{clock_index[port]}])")
        elif port in resets:
            connections.append(f".{port}(reset_n[{resets.index(port)}])")
        elif port in ("test_mode", "scan_en"):
            connections.append(f".{port}({port})")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(folder / "scan_dut.svh", "w") as handle:
        handle.write(f"// Written by {command}\n")
        handle.write(f"{module.name} dut (\n    " + ",\n    ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block whose chains are traced in its own netlist")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--mark", action="append", default=[], metavar="REGEX",
                        help="flops whose places on the chains are listed")
    parser.add_argument("--output", required=True, help="folder for the report and testbench files")
    args = parser.parse_args()

    errors = []
    try:
        cells = read_liberty(args.liberty)
        blocks = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            modules = read_verilog(path)
            if name not in modules:
                raise NetlistError(f"{path} holds no module {name}")
            level = Level(modules[name], cells, {})
            block_errors = []
            block_chains = trace(level, args.scan_in, args.scan_out, block_errors)
            errors += [f"{name}: {error}" for error in block_errors]
            blocks[name] = Block(level, block_chains, args.scan_in, args.scan_out)
        modules = read_verilog(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} holds no module {args.top}")
        level = Level(modules[args.top], cells, blocks)
        chains = trace(level, args.scan_in, args.scan_out, errors)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  scan chains of {args.top}: {error}")
        return 1

    folder = Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"{'chain':<6} {'length':<7} {'inverted':<9} {'clock':<9} {'partition chains':<40} first / last"]
    for chain in chains:
        clock = ",".join(sorted(str(root) for root, _ in chain.clocks))
        inner = " ".join(f"{name}:{index}" for name, index, _, _ in chain.blocks) or "-"
        ends = f"{chain.flops[0]} / {chain.flops[-1]}" if chain.flops else "-"
        lines.append(f"{chain.index:<6} {len(chain.flops):<7} {int(chain.invert):<9} {clock:<9} {inner:<40} {ends}")
    patterns = [re.compile(pattern) for pattern in args.mark]
    for chain in chains:
        for position, name in enumerate(chain.flops, 1):
            if any(pattern.search(name) for pattern in patterns):
                lines.append(f"marked {name}: chain {chain.index}, place {position} of {len(chain.flops)}")
    lines += [f"error: {error}" for error in errors]
    (folder / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if errors or not chains:
        print(f"FAIL  scan chains of {args.top}: {len(errors)} errors")
        return 1
    write_testbench_files(level, chains, args.clocks, args.resets, args.scan_in, args.scan_out, folder)
    total = sum(len(chain.flops) for chain in chains)
    print(f"traced {args.top}: {len(chains)} chains, {total} flops, lengths "
          f"{min(len(c.flops) for c in chains)} to {max(len(c.flops) for c in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
