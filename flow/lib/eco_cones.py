#!/usr/bin/env python3
"""Netlist edits of a functional ECO on a routed design.

Compares the netlist of the patched RTL with the routed netlist endpoint by
endpoint (register, clock gate and macro input pins, output ports) and writes,
for every endpoint whose function changed, the edits that bring its new fan-in
cone into the routed netlist. Registers, macros and ports pair by name.

Functions are compared by simulation: every register output, macro output and
input port gets the same random word of VECTORS bits in both netlists, and each
net's word is computed from the cells' Liberty functions. Endpoints whose words
differ, or whose cones read a new register, have changed. A gate of a new cone
whose word a routed net already has is not copied but taken from that net,
unless the word is nearly constant on the unbiased inputs or the gate reads a
new register. Only a tie cell is taken for a constant, since a rare clear term
looks constant on random inputs. The result is proved afterwards by the
equivalence check of the edited netlist with the patched RTL, which is what
stands behind it.
"""

import argparse
import collections
import fnmatch
import hashlib
import json
import random
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# Pin directions and bus widths from LEF
def read_lefs(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.insts = {}        # name -> master
        self.conns = {}        # name -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}       # net -> (inst, pin) or ("", port)
        self.loads = collections.defaultdict(list)
        self.lef_pins = lef_pins
        self.parse()

    def bus_bits(self, master, pin):
        bits = []
        for name in self.lef_pins.get(master, {}):
            match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
            if match:
                bits.append(int(match.group(1)))
        return sorted(bits, reverse=True)

    def direction(self, master, pin):
        pins = self.lef_pins.get(master)
        if pins is None:
            sys.exit(f"eco_cones: no LEF view of {master} ({self.path})")
        if pin not in pins:
            sys.exit(f"eco_cones: {master} has no pin {pin} ({self.path})")
        return pins[pin]

    def parse(self):
        with open(self.path, encoding="utf-8") as f:
            text = f.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = re.split(r";", text)
        declared = {}
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement == "endmodule":
                continue
            match = re.match(r"(input|output|wire|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                names = [clean(n) for n in re.findall(IDENT, match.group(5))]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{i}]" for i in range(high, low - step, -step)]
                        declared[name] = bits
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if statement.startswith("assign"):
                sys.exit(f"eco_cones: assign statements are not handled ({self.path}): {statement[:80]}")
            match = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_cones: unparsed statement in {self.path}: {statement[:120]}")
            master = clean(match.group(1))
            inst = clean(match.group(2))
            pins = {}
            for pin, value in re.findall(r"\.(" + IDENT + r")\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", match.group(3), re.S):
                pin = clean(pin)
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    items = [clean(v) for v in re.findall(r"\\\S+|[^\s,{}]+", value[1:-1])]
                    bits = self.bus_bits(master, pin)
                    if len(bits) != len(items):
                        sys.exit(f"eco_cones: {inst}.{pin} has {len(items)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, items):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    net = clean(value)
                    if net in declared and len(declared[net]) > 1:
                        bits = self.bus_bits(master, pin)
                        for bit, item in zip(bits, declared[net]):
                            pins[f"{pin}[{bit}]"] = item
                    else:
                        pins[pin] = net
            if re.search(r"1'b[01]", match.group(3)):
                sys.exit(f"eco_cones: constant on a pin of {inst} ({self.path})")
            self.insts[inst] = master
            self.conns[inst] = pins
        for port in self.inputs:
            self.driver[port] = ("", port)
        for inst, pins in self.conns.items():
            master = self.insts[inst]
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers in {self.path}")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


# Liberty functions of the combinational cells
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as f:
            for line in f:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def compile_function(text, mask):
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
        sys.exit(f"eco_cones: Liberty function not handled: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(~]", expression):
        sys.exit(f"eco_cones: Liberty function with an implied AND: {text}")
    if expression.strip() in ("0", "1"):
        constant = mask if expression.strip() == "1" else 0
        return names, lambda values: constant
    code = compile(f"({expression}) & MASK", text, "eval")
    scope = {"MASK": mask}
    return names, lambda values: eval(code, scope, values)


class Cells:
    """Classes of the kit's cells, by patterns of their names."""

    def __init__(self, lef_pins, functions, leaves, vectors):
        self.lef_pins = lef_pins
        self.functions = functions
        self.leaves = leaves
        self.mask = (1 << vectors) - 1
        self.compiled = {}

    def is_leaf(self, master):
        if not master.startswith("sg13g2_"):
            return True
        return any(re.fullmatch(p, master) for p in self.leaves)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if key not in self.functions:
                sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
            self.compiled[key] = compile_function(self.functions[key], self.mask)
        return self.compiled[key]


class Words:
    """The simulated word of each net, from random words at the leaves."""

    def __init__(self, netlist, cells, vectors, seed):
        self.netlist = netlist
        self.cells = cells
        self.vectors = vectors
        self.seed = seed
        self.memo = {}

    # Eight segments of ones at 1/2, 1/2, 1/4, 3/4, 1/16, 15/16, 1/256 and
    # 255/256, so that wide ANDs and ORs also see both values
    def leaf(self, name):
        digest = hashlib.sha256(f"{self.seed}/{name}".encode()).digest()
        draw = random.Random(digest)
        size = self.vectors // 8
        word = 0
        for index, (terms, inverted) in enumerate(((1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (8, 0), (8, 1))):
            segment = (1 << size) - 1
            for _ in range(terms):
                segment &= draw.getrandbits(size)
            if inverted:
                segment ^= (1 << size) - 1
            word |= segment << (index * size)
        return word

    def of(self, net, depth=0):
        if net in self.memo:
            value = self.memo[net]
            if value is None:
                sys.exit(f"eco_cones: combinational loop through {net} in {self.netlist.path}")
            return value
        if depth > 20000:
            sys.exit(f"eco_cones: cone too deep at {net} in {self.netlist.path}")
        driver = self.netlist.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: undriven net {net} in {self.netlist.path}")
        inst, pin = driver
        if inst == "":
            value = self.leaf("port/" + pin)
        else:
            master = self.netlist.insts[inst]
            if self.cells.is_leaf(master):
                value = self.leaf(inst + "/" + pin)
            else:
                self.memo[net] = None
                names, function = self.cells.function(master, pin)
                values = {}
                for name in names:
                    if name not in self.netlist.conns[inst]:
                        sys.exit(f"eco_cones: {inst} ({master}) has no net on {name}")
                    values[name] = self.of(self.netlist.conns[inst][name], depth + 1)
                value = function(values)
        self.memo[net] = value
        return value


def endpoints(netlist, cells):
    """Input pins of registers, clock gates and macros, and output ports."""
    points = {}
    for inst, master in netlist.insts.items():
        if not cells.is_leaf(master):
            continue
        for pin, net in netlist.conns[inst].items():
            if pin in ("VDD", "VSS") or netlist.direction(master, pin) == "OUTPUT":
                continue
            points[(inst, pin)] = net
    for port in netlist.outputs:
        points[("", port)] = port
    return points


def common_prefix(a, b):
    n = 0
    while n < min(len(a), len(b)) and a[n] == b[n]:
        n += 1
    return n


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--leaves", nargs="+", required=True,
                        help="patterns of kit cells that end a cone: registers, clock gates, latches, diodes, fill")
    parser.add_argument("--drivers", nargs="+", required=True,
                        help="patterns of buffers and delay cells, which a reused net is not taken behind")
    parser.add_argument("--scan-pins", nargs=2, default=["SCD", "SCE"], metavar=("DATA", "ENABLE"))
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="patterns of output ports that layout rewires (scan outputs), not compared")
    parser.add_argument("--max-fanout", type=int, default=8,
                        help="a new register joins clock, reset and scan enable nets with fewer loads")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="JSON report to write")
    args = parser.parse_args()

    lef_pins = read_lefs(args.lef)
    cells = Cells(lef_pins, read_functions(args.liberty), args.leaves, args.vectors)
    new = Netlist(args.new, lef_pins)
    routed = Netlist(args.routed, lef_pins)
    new_words = Words(new, cells, args.vectors, args.seed)
    routed_words = Words(routed, cells, args.vectors, args.seed)
    data_pin, enable_pin = args.scan_pins

    # A cone that reads a register that the routed netlist lacks has changed,
    # however rarely that register shows in its word
    reach = {}

    def reaches_new(net):
        if net in reach:
            return reach[net]
        inst, pin = new.driver.get(net, ("", net))
        if inst == "":
            result = False
        elif cells.is_leaf(new.insts[inst]):
            result = inst not in routed.insts
        else:
            reach[net] = False
            master = new.insts[inst]
            result = any(reaches_new(n) for p, n in new.conns[inst].items()
                         if new.direction(master, p) != "OUTPUT" and p not in ("VDD", "VSS"))
        reach[net] = result
        return result

    # Endpoints whose function changed
    new_points = endpoints(new, cells)
    routed_points = endpoints(routed, cells)
    changed = []
    for point, net in sorted(new_points.items()):
        inst, pin = point
        if not inst and any(fnmatch.fnmatchcase(pin, p) for p in args.inserted_ports):
            continue
        if inst and inst not in routed.insts:
            changed.append(point)
            continue
        if point not in routed_points:
            sys.exit(f"eco_cones: the routed netlist has no pin {inst}/{pin}")
        if new_words.of(net) != routed_words.of(routed_points[point]) or reaches_new(net):
            changed.append(point)
    new_registers = sorted({inst for inst, _ in changed if inst and inst not in routed.insts})
    for inst in new_registers:
        if "CLK" not in new.conns[inst] or "Q" not in new.conns[inst]:
            sys.exit(f"eco_cones: new leaf {inst} ({new.insts[inst]}) is no flip-flop")
    missing = sorted(i for i in new.insts if cells.is_leaf(new.insts[i]) and i not in routed.insts
                     and i not in new_registers)
    if missing:
        sys.exit(f"eco_cones: leaves of the new netlist missing in the routed one: {missing[:10]}")

    # Routed nets by their word, those behind a buffer after the others. A new
    # gate reads a start net through a tap buffer, one more load, so a net
    # is taken only while it has room under the fan-out limit.
    uniform = (1 << (args.vectors // 4)) - 1
    low = args.vectors // 128
    candidates = collections.defaultdict(list)
    for net, (inst, pin) in routed.driver.items():
        word = routed_words.of(net)
        ones = (word & uniform).bit_count()
        constant = word in (0, cells.mask)
        if not constant and not low <= ones <= args.vectors // 4 - low:
            continue
        if constant and not (inst and routed.insts[inst].startswith("sg13g2_tie")):
            continue
        behind = bool(inst) and any(re.fullmatch(p, routed.insts[inst]) for p in args.drivers)
        candidates[word].append((behind, net))
    reusable = {}
    for word, nets_of_word in candidates.items():
        for behind, net in sorted(nets_of_word):
            if len(routed.loads[net]) < args.max_fanout:
                reusable[word] = (behind, net)
                break
    full_leaves = []

    edits = []
    added = collections.Counter()
    nets = {}
    created_nets = set()
    reused = set()

    def new_net_name(net, own=False):
        name = net if own else "eco_" + re.sub(r"[^A-Za-z0-9_.\[\]$]", "_", net.strip("_"))
        if name in routed.driver or name in routed.loads:
            sys.exit(f"eco_cones: net name {name} is taken")
        if name not in created_nets:
            created_nets.add(name)
            edits.append(f"eco::add_net {{{name}}}")
        return name

    # A net of the new netlist on the routed one, copying the gates it lacks
    def map_net(net):
        order = [net]
        while order:
            current = order[-1]
            if current in nets:
                order.pop()
                continue
            inst, pin = new.driver[current]
            if inst == "":
                nets[current] = current
                order.pop()
                continue
            master = new.insts[inst]
            if cells.is_leaf(master):
                # A new register's output keeps its name, by which the
                # equivalence check pairs it with the RTL's
                if inst in routed.insts:
                    nets[current] = routed.conns[inst][pin]
                    word = new_words.of(current)
                    if len(routed.loads[nets[current]]) >= args.max_fanout:
                        if word in reusable:
                            nets[current] = reusable[word][1]
                        else:
                            full_leaves.append(nets[current])
                else:
                    nets[current] = new_net_name(current, own=True)
                order.pop()
                continue
            # Synthesis buffered for fan-out without a placement, so its
            # buffers are not copied, and repair buffers the placed nets
            if any(re.fullmatch(p, master) for p in args.drivers):
                source = new.conns[inst][sorted(p for p in new.conns[inst]
                                                if new.direction(master, p) != "OUTPUT" and p not in ("VDD", "VSS"))[0]]
                if source not in nets:
                    order.append(source)
                    continue
                nets[current] = nets[source]
                order.pop()
                continue
            word = new_words.of(current)
            constant = word in (0, cells.mask) and not master.startswith("sg13g2_tie")
            if word in reusable and not constant and not reaches_new(current):
                nets[current] = reusable[word][1]
                reused.add(current)
                order.pop()
                continue
            inputs = sorted((p, n) for p, n in new.conns[inst].items()
                            if new.direction(master, p) != "OUTPUT" and p not in ("VDD", "VSS"))
            pending = [n for _, n in inputs if n not in nets]
            if pending:
                order.extend(pending)
                continue
            name = "eco_" + re.sub(r"[^A-Za-z0-9_.\[\]$]", "_", inst.strip("_"))
            if name in routed.insts:
                sys.exit(f"eco_cones: instance name {name} is taken")
            out = new_net_name(current)
            edits.append(f"eco::add_inst {{{name}}} {master}")
            added[master] += 1
            for p, n in inputs:
                edits.append(f"eco::connect {{{name}}} {p} {{{nets[n]}}}")
            edits.append(f"eco::connect {{{name}}} {pin} {{{out}}}")
            nets[current] = out
            order.pop()
        return nets[net]

    # A new register takes clock, reset and scan enable from the register with
    # the nearest name on the same clock and reset whose nets have room for
    # one more load, and follows it in its chain
    def mate(inst):
        clock = new_words.of(new.conns[inst]["CLK"])
        reset = new_words.of(new.conns[inst]["RESET_B"]) if "RESET_B" in new.conns[inst] else None
        best = None
        for other, pins in routed.conns.items():
            if other not in new.insts or "CLK" not in pins or data_pin not in pins or "Q" not in pins:
                continue
            if routed_words.of(pins["CLK"]) != clock:
                continue
            if reset is not None and ("RESET_B" not in pins or routed_words.of(pins["RESET_B"]) != reset):
                continue
            if any(len(routed.loads[pins[p]]) >= args.max_fanout for p in ("CLK", "RESET_B", enable_pin) if p in pins):
                continue
            successors = [(i, p) for i, p in routed.loads[pins["Q"]] if p == data_pin]
            if len(successors) != 1 or routed.conns[successors[0][0]].get("CLK") != pins["CLK"]:
                continue
            key = (common_prefix(other, inst), other)
            if best is None or key > best[0]:
                best = (key, other, successors[0])
        if best is None:
            sys.exit(f"eco_cones: no register to stitch {inst} after")
        return best[1], best[2]

    chains = []
    for inst in new_registers:
        master = new.insts[inst]
        other, (successor, successor_pin) = mate(inst)
        pins = routed.conns[other]
        q_net = map_net(new.conns[inst]["Q"])
        edits.append(f"eco::add_register {{{inst}}} {master} {{{other}}}")
        added[master] += 1
        edits.append(f"eco::connect {{{inst}}} Q {{{q_net}}}")
        edits.append(f"eco::connect {{{inst}}} CLK {{{pins['CLK']}}}")
        if "RESET_B" in pins:
            edits.append(f"eco::connect {{{inst}}} RESET_B {{{pins['RESET_B']}}}")
        edits.append(f"eco::connect {{{inst}}} {enable_pin} {{{pins[enable_pin]}}}")
        edits.append(f"eco::connect {{{inst}}} {data_pin} {{{pins['Q']}}}")
        edits.append(f"eco::disconnect {{{successor}}} {successor_pin}")
        edits.append(f"eco::connect {{{successor}}} {successor_pin} {{{q_net}}}")
        chains.append({"register": inst, "after": other, "before": successor})

    # Changed endpoints take their new cones
    rewired = []
    for inst, pin in changed:
        if inst == "":
            sys.exit(f"eco_cones: output port {pin} changed, and ports are not edited")
        if inst in new_registers and pin in ("CLK", "RESET_B"):
            continue
        target = map_net(new_points[(inst, pin)])
        if inst in new_registers:
            edits.append(f"eco::connect {{{inst}}} {pin} {{{target}}}")
            continue
        current = routed.conns[inst].get(pin)
        edits.append(f"eco::disconnect {{{inst}}} {pin}")
        edits.append(f"eco::connect {{{inst}}} {pin} {{{target}}}")
        rewired.append({"pin": f"{inst}/{pin}", "from": current, "to": target})

    with open(args.edits, "w", encoding="utf-8") as f:
        f.write(f"# Written by flow/lib/eco_cones.py: {args.new} onto {args.routed}\n")
        for line in edits:
            f.write(line + "\n")

    report = {
        "vectors": args.vectors,
        "endpoints_compared": len(new_points),
        "changed_endpoints": len(changed),
        "endpoints": [f"{i or 'port'}/{p}" for i, p in changed],
        "new_registers": new_registers,
        "chains": chains,
        "pins_rewired": len(rewired),
        "rewired": rewired,
        "cells_copied": sum(added.values()),
        "cells_by_master": dict(sorted(added.items())),
        "nets_reused": len(reused),
        "full_nets_read": sorted(set(full_leaves)),
        "nets_created": len(created_nets),
    }
    with open(args.report, "w", encoding="utf-8") as f:
        json.dump(report, f, indent=1)
        f.write("\n")
    if full_leaves:
        print(f"eco_cones: {len(set(full_leaves))} register outputs at the fan-out limit are read by new gates: "
              f"{sorted(set(full_leaves))[:5]}")
    print(f"eco_cones: {len(changed)} of {len(new_points)} endpoints changed, {len(rewired)} pins rewired, "
          f"{len(new_registers)} new registers, {sum(added.values())} cells copied, {len(reused)} nets reused")


if __name__ == "__main__":
    import threading
    sys.setrecursionlimit(100000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else "eco_cones: stopped without a result")
