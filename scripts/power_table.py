#!/usr/bin/env python3
"""Power tables of one level, from its sign-off run and its final netlist."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = [
    ("every_cycle", "Flops, every cycle"),
    ("enable", "Flops with enable"),
    ("gated", "Gated flops"),
    ("gate", "Clock gates"),
    ("tree", "Clock tree, ungated"),
    ("tree_gated", "Clock tree below gates"),
    ("sram", "SRAMs"),
    ("partition", "Partitions"),
    ("logic", "Logic"),
    ("spare", "Spares"),
]
KIND_TITLES = dict(KINDS)
FLOP_KINDS = ("every_cycle", "enable", "gated")

# Report figures each kind adds up to, as the power check sorts instances
FIGURE_KINDS = {
    "clock_power_mw": ("gate", "tree", "tree_gated"),
    "sequential_power_mw": FLOP_KINDS + ("spare_flop",),
    "combinational_power_mw": ("logic", "spare_logic"),
    "macro_power_mw": ("sram", "partition"),
}
LEVEL_FIGURES = [
    "power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "workload_energy_nj",
]

# Standard cell functions, in Liberty's notation
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FUNCTIONS = {
    "a21o": ("X", "((A1*A2)+B1)"),
    "a21oi": ("Y", "!((A1*A2)+B1)"),
    "a221oi": ("Y", "!((A1*A2)+(B1*B2)+C1)"),
    "a22oi": ("Y", "!((A1*A2)+(B1*B2))"),
    "and2": ("X", "(A*B)"),
    "and3": ("X", "(A*B*C)"),
    "and4": ("X", "(A*B*C*D)"),
    "buf": ("X", "A"),
    "dlygate4sd1": ("X", "A"),
    "dlygate4sd2": ("X", "A"),
    "dlygate4sd3": ("X", "A"),
    "inv": ("Y", "!(A)"),
    "mux2": ("X", "(!S*A0)+(S*A1)"),
    "mux4": ("X", "(A0*(!S0*!S1))+(A1*(S0*!S1))+(A2*(!S0*S1))+(A3*(S0*S1))"),
    "nand2": ("Y", "!(A*B)"),
    "nand2b": ("Y", "!(!A_N*B)"),
    "nand3": ("Y", "!(A*B*C)"),
    "nand3b": ("Y", "!(!A_N*B*C)"),
    "nand4": ("Y", "!(A*B*C*D)"),
    "nor2": ("Y", "!(A+B)"),
    "nor2b": ("Y", "!(A+!B_N)"),
    "nor3": ("Y", "!(A+B+C)"),
    "nor4": ("Y", "!(A+B+C+D)"),
    "o21ai": ("Y", "!((A1+A2)*B1)"),
    "or2": ("X", "(A+B)"),
    "or3": ("X", "(A+B+C)"),
    "or4": ("X", "(A+B+C+D)"),
    "tiehi": ("L_HI", "1"),
    "tielo": ("L_LO", "0"),
    "xnor2": ("Y", "!(A^B)"),
    "xor2": ("X", "(A^B)"),
}
STD_PREFIX = "sg13g2_"
SRAM_PREFIX = "RM_IHPSG13_"
FLOP_SUFFIX = re.compile(r"\$_([A-Z]+)_([A-Z0-9]+)_$")
SPARE_NAME = re.compile(r"spare_\d+_")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Paths in the tables

def checkout_path(path):
    path = Path(os.path.abspath(path))
    parts = path.parts
    if "build" in parts:
        start = len(parts) - 1 - parts[::-1].index("build")
        return "/".join(parts[start:])
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        fail(f"{path} lies in no checkout's build folder, so the tables could not name it")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Sign-off run

def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    wanted = LEVEL_FIGURES + ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return report


def read_instances(path):
    rows = {}
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = need(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    closing = None
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                rate, probability = float(match[2]), float(match[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line!r}")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (rate, probability)
            continue
        if line.startswith("foreach "):
            closing = number
            break
        fail(f"{path}:{number}: unparsed line {line!r}")

    # The file ends with the loop that applies the table, so a file without it was cut short
    if closing is None:
        fail(f"{path}: the closing foreach loop is missing (file cut short?)")
    tail = "\n".join(lines[closing - 1:])
    if tail.count("{") != tail.count("}") or not tail.rstrip().endswith("}"):
        fail(f"{path}:{closing}: the closing foreach loop is incomplete")
    return activity


# Liberty views of the macros

LIBERTY_TOKEN = re.compile(
    r'\s+|\\\n|/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*)[ \t]*;?'
    r'|\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;',
    re.S,
)


def read_liberty(path):
    """Pin directions and clock pins of each cell, from a Liberty file."""
    text = need(path).read_text()
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match["group"]:
            name = match["args"].strip().strip('"')
            stack.append((match["group"], name))
            if match["group"] == "cell":
                cells[name] = {}
            elif match["group"] in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]][name] = {"direction": None, "clock": False}
        elif match["close"]:
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif match["attr"] and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
            pin = cells[stack[1][1]][stack[2][1]]
            value = match["value"].strip().strip('"').strip()
            if match["attr"] == "direction":
                pin["direction"] = value
            elif match["attr"] == "clock":
                pin["clock"] = value == "true"
    if stack:
        fail(f"{path}: the file ends inside a group (cut short?)")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<const>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[()\[\]{}.,;:])",
    re.S,
)


def tokens(path, text):
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match["escaped"] is not None:
            yield "id", match["escaped"]
        elif match["name"] is not None:
            yield "id", match["name"]
        elif match["const"] is not None:
            yield "const", match["const"]
        elif match["number"] is not None:
            yield "number", int(match["number"])
        elif match["punct"] is not None:
            yield "punct", match["punct"]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.read(need(path).read_text())

    def read(self, text):
        stream = list(tokens(self.path, text))
        self.stream = stream
        self.at = 0
        while self.at < len(stream):
            kind, word = stream[self.at]
            if kind != "id":
                self.stop("a statement")
            self.at += 1
            if word == "module":
                self.module = self.take("id")
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "endmodule":
                pass
            elif word in ("assign", "supply0", "supply1", "tri", "reg", "parameter"):
                self.stop(f"no '{word}'")
            else:
                self.instance(word)
        if self.module is None:
            fail(f"{self.path}: no module")
        if stream[-1] != ("id", "endmodule"):
            fail(f"{self.path}: no endmodule at the end (file cut short?)")
        del self.stream

    def stop(self, wanted):
        kind, word = self.stream[self.at] if self.at < len(self.stream) else ("end", "end of file")
        fail(f"{self.path}: unparsed netlist near {word!r} (token {self.at}), expected {wanted}")

    def take(self, kind, word=None):
        if self.at >= len(self.stream):
            self.stop(word or kind)
        got_kind, got = self.stream[self.at]
        if got_kind != kind or (word is not None and got != word):
            self.stop(word or kind)
        self.at += 1
        return got

    def peek(self, word):
        return self.at < len(self.stream) and self.stream[self.at] == ("punct", word)

    def skip_to(self, word):
        while not self.peek(word):
            if self.at >= len(self.stream):
                self.stop(word)
            self.at += 1
        self.at += 1

    def declaration(self, kind):
        bits = None
        if self.peek("["):
            self.at += 1
            high = self.take("number")
            self.take("punct", ":")
            low = self.take("number")
            self.take("punct", "]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.take("id")
            if bits is not None:
                self.buses[name] = bits
            if kind != "wire":
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    self.ports[bit] = kind
            if self.peek(";"):
                self.at += 1
                return
            self.take("punct", ",")

    def net(self):
        kind, word = self.stream[self.at]
        if kind == "const":
            self.at += 1
            width = int(word.split("'")[0] or 1)
            return [None] * width
        name = self.take("id")
        if self.peek("["):
            self.at += 1
            index = self.take("number")
            self.take("punct", "]")
            return [f"{name}[{index}]"]
        if name in self.buses:
            return [f"{name}[{index}]" for index in self.buses[name]]
        return [name]

    def instance(self, cell):
        name = self.take("id")
        self.take("punct", "(")
        pins = {}
        while not self.peek(")"):
            self.take("punct", ".")
            pin = self.take("id")
            self.take("punct", "(")
            nets = []
            if self.peek("{"):
                self.at += 1
                while True:
                    nets += self.net()
                    if self.peek("}"):
                        self.at += 1
                        break
                    self.take("punct", ",")
            elif not self.peek(")"):
                nets = self.net()
            bus = self.stream[self.at - 1] == ("punct", "}")
            self.take("punct", ")")
            if len(nets) == 1 and not bus:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            if self.peek(","):
                self.at += 1
        self.take("punct", ")")
        self.take("punct", ";")
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)


# Design graph

def cell_family(cell):
    return re.sub(r"_\d+$", "", cell[len(STD_PREFIX):]) if cell.startswith(STD_PREFIX) else None


class Design:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = cell
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin_view(self, cell, pin):
        view = self.liberty.get(cell)
        if view is None:
            fail(f"no Liberty view of {cell} among the sign-off run's power/*.lib")
        base = pin.split("[")[0]
        entry = view.get(pin) or view.get(base)
        if entry is None:
            fail(f"the Liberty view of {cell} has no pin {pin}")
        return entry

    def is_output(self, cell, pin):
        if cell.startswith(STD_PREFIX):
            return pin in OUTPUT_PINS
        return self.pin_view(cell, pin)["direction"] == "output"

    def is_clock_pin(self, name, pin):
        cell = self.cells[name]
        if cell.startswith(STD_PREFIX):
            return pin == "CLK"
        return self.pin_view(cell, pin)["clock"]

    def pins(self, name):
        return self.netlist.instances[name][1]


def unit_of(name, level):
    if "." in name:
        return name.split(".")[0]
    return level


def register_name(flop):
    base = FLOP_SUFFIX.sub("", flop)
    return re.sub(r"\[\d+\]$", "", base)


# Power analysis of one level

class Level:
    def __init__(self, args):
        folder = Path(args.signoff)
        self.folder = folder
        self.report_path = folder / "report.json"
        self.instances_path = folder / "power" / "instances.tsv"
        self.activity_path = folder / "activity" / "activity.tcl"
        self.netlist_path = Path(args.netlist)
        self.tolerance = args.tolerance

        self.report = read_report(self.report_path)
        self.figures = self.report["figures"]
        self.power = read_instances(self.instances_path)
        self.activity = read_activity(self.activity_path)

        liberty = {}
        libraries = sorted((folder / "power").glob("*.lib"))
        for library in libraries:
            liberty.update(read_liberty(library))
        self.libraries = libraries
        self.netlist = Netlist(self.netlist_path)
        self.level = self.netlist.module
        if self.report.get("top") and self.report["top"] != self.level:
            fail(f"{self.report_path} signs off {self.report['top']}, the netlist holds {self.level}")
        self.design = Design(self.netlist, liberty)
        self.partition_reports = self.read_partitions(args.partition)

        self.match_instances()
        self.trace_clocks()
        self.sort_instances()
        self.assign_logic()
        self.find_groups()
        self.branches = self.clock_branches()
        self.check_sums()

    def read_partitions(self, given):
        reports = {}
        for entry in given or []:
            cell, _, path = entry.partition("=")
            if not path:
                fail(f"--partition wants CELL=REPORT, got {entry!r}")
            reports[cell] = Path(path)
        cells = {cell for cell, _ in self.netlist.instances.values()
                 if not cell.startswith(STD_PREFIX) and not cell.startswith(SRAM_PREFIX)}
        found = {}
        for cell in sorted(cells):
            path = reports.get(cell, self.folder.parent / cell / "report.json")
            report = read_report(path)
            if report.get("top") != cell:
                fail(f"{path} signs off {report.get('top')}, not the partition {cell}")
            found[cell] = (path, report["figures"]["power_mw"])
        return found

    def match_instances(self):
        netlist = set(self.netlist.instances)
        table = set(self.power)
        if netlist - table:
            missing = sorted(netlist - table)
            fail(f"{self.instances_path}: {len(missing)} instances of the netlist are not listed, "
                 f"such as {missing[0]} (file cut short, or another netlist?)")
        if table - netlist:
            extra = sorted(table - netlist)
            fail(f"{self.instances_path}: {len(extra)} listed instances are not in the netlist, "
                 f"such as {extra[0]}")
        for name, (cell, _) in self.netlist.instances.items():
            if self.power[name][0] != cell:
                fail(f"{self.instances_path}: {name} is {self.power[name][0]} there, {cell} in the netlist")

    def mw(self, name):
        cell = self.design.cells[name]
        if cell in self.partition_reports:
            return self.partition_reports[cell][1]
        return self.power[name][1]

    def rate(self, key):
        if key not in self.activity:
            fail(f"{self.activity_path}: no activity for {key}")
        return self.activity[key]

    def net_activity(self, net):
        source = self.design.driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        name, pin = source
        return self.rate(pin if name == "port" else f"{name}.{pin}")

    # Clock network

    def is_buffer(self, name):
        family = cell_family(self.design.cells[name])
        return family in FUNCTIONS and FUNCTIONS[family][1] in ("A", "!(A)")

    def is_gate(self, name):
        return "GCLK" in self.design.pins(name)

    def is_flop(self, name):
        pins = self.design.pins(name)
        return self.design.cells[name].startswith(STD_PREFIX) and "CLK" in pins and "Q" in pins

    def trace_clocks(self):
        """Walk back from every clock pin to its root, a port or a clock gate."""
        design = self.design
        self.clock_buffers = {}
        self.sinks = []
        root_of_net = {}

        def root(net):
            path = []
            while net not in root_of_net:
                source = design.driver.get(net)
                if source is None:
                    fail(f"clock net {net} has no driver")
                name, pin = source
                if name == "port":
                    root_of_net[net] = ("port", pin)
                    break
                if self.is_gate(name):
                    root_of_net[net] = ("gate", name)
                    break
                if not self.is_buffer(name):
                    root_of_net[net] = ("logic", name)
                    break
                path.append((net, name))
                net = design.pins(name)["A"]
            found = root_of_net[net]
            for net, name in path:
                root_of_net[net] = found
                self.clock_buffers[name] = found
            return found

        for name, (cell, pins) in self.netlist.instances.items():
            for pin, net in pins.items():
                if net is None or design.is_output(cell, pin) or not design.is_clock_pin(name, pin):
                    continue
                driver = design.driver.get(net)
                if driver is None or cell_family(design.cells.get(driver[0], "")) in ("tielo", "tiehi"):
                    continue
                self.sinks.append((name, pin, net, root(net)))
        self.root_of_net = root_of_net

        self.clock_rates = {}
        for branch in set(root_of_net.values()):
            if branch[0] == "port":
                self.clock_rates[branch[1]] = self.rate(branch[1])[0]
        if not self.clock_rates:
            fail(f"{self.netlist_path}: no clock port reaches a clock pin")

    def port_of(self, branch):
        """The clock port above a branch."""
        seen = set()
        while branch[0] == "gate":
            if branch in seen:
                fail(f"clock gates loop at {branch[1]}")
            seen.add(branch)
            branch = self.root_of_net[self.design.pins(branch[1])["CLK"]]
        if branch[0] != "port":
            fail(f"clock branch {branch[1]} is driven by logic, not by a clock port")
        return branch[1]

    def cycle_rate(self, branch):
        return self.clock_rates[self.port_of(branch)] / 2

    # Instances by kind and unit

    def sort_instances(self):
        self.kind = {}
        self.unit = {}
        self.flop_branch = {}
        clock_pin_root = {(name, pin): found for name, pin, _, found in self.sinks}
        for name, cell in self.design.cells.items():
            if SPARE_NAME.match(name):
                self.kind[name] = "spare_flop" if self.is_flop(name) else "spare_logic"
                self.unit[name] = "shared"
            elif cell.startswith(SRAM_PREFIX):
                self.kind[name] = "sram"
                self.unit[name] = unit_of(name, self.level)
            elif not cell.startswith(STD_PREFIX):
                self.kind[name] = "partition"
                self.unit[name] = name
            elif self.is_gate(name):
                self.kind[name] = "gate"
                self.unit[name] = unit_of(name, self.level)
            elif self.is_flop(name):
                branch = clock_pin_root.get((name, "CLK"))
                if branch is None:
                    fail(f"flop {name} has no clock")
                self.flop_branch[name] = branch
                suffix = FLOP_SUFFIX.search(name)
                if branch[0] == "gate":
                    self.kind[name] = "gated"
                elif suffix and suffix[1].endswith("E"):
                    self.kind[name] = "enable"
                else:
                    self.kind[name] = "every_cycle"
                self.unit[name] = unit_of(name, self.level)
            elif name in self.clock_buffers:
                branch = self.clock_buffers[name]
                if branch[0] == "gate":
                    self.kind[name] = "tree_gated"
                    self.unit[name] = unit_of(branch[1], self.level)
                else:
                    self.kind[name] = "tree"
                    self.unit[name] = "shared"
            else:
                self.kind[name] = "logic"

    def assign_logic(self):
        """Give each logic cell the unit of the registers its output reaches first."""
        design = self.design
        logic = [name for name, kind in self.kind.items() if kind == "logic"]
        logic_set = set(logic)
        endpoints = {}
        unit_masks = defaultdict(int)
        for name, kind in self.kind.items():
            if kind in FLOP_KINDS:
                pins = ("D", "SCD")
            elif kind in ("sram", "partition"):
                cell, pins_of = self.netlist.instances[name]
                pins = [pin for pin in pins_of
                        if not design.is_output(cell, pin) and not design.is_clock_pin(name, pin)]
            else:
                continue
            for pin in pins:
                index = len(endpoints)
                endpoints[(name, pin)] = index
                unit_masks[self.unit[name]] |= 1 << index

        fanout = {}
        waiting = Counter()
        for name in logic:
            loads = []
            for pin, net in design.pins(name).items():
                if net is None or not design.is_output(design.cells[name], pin):
                    continue
                loads += design.loads.get(net, [])
            fanout[name] = loads
            for load, _ in loads:
                if load in logic_set:
                    waiting[name] += 1

        # Cells in reverse order of depth; cells on a loop are settled by repeating passes
        reached = {}
        ready = [name for name in logic if waiting[name] == 0]
        users = defaultdict(list)
        for name in logic:
            for load, _ in fanout[name]:
                if load in logic_set:
                    users[load].append(name)
        while ready:
            name = ready.pop()
            mask = 0
            for load, pin in fanout[name]:
                if load in logic_set:
                    mask |= reached[load]
                elif (load, pin) in endpoints:
                    mask |= 1 << endpoints[(load, pin)]
            reached[name] = mask
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        looped = [name for name in logic if name not in reached]
        for name in looped:
            reached[name] = 0
        changed = bool(looped)
        while changed:
            changed = False
            for name in looped:
                mask = reached[name]
                for load, pin in fanout[name]:
                    if load in logic_set:
                        mask |= reached[load]
                    elif (load, pin) in endpoints:
                        mask |= 1 << endpoints[(load, pin)]
                if mask != reached[name]:
                    reached[name] = mask
                    changed = True
        self.looped_logic = len(looped)

        units = sorted(unit_masks)
        self.unassigned_logic = 0
        self.tied_logic = 0
        for name in logic:
            mask = reached[name]
            if not mask:
                self.unit[name] = "shared"
                if self.power[name][1] > 0:
                    self.unassigned_logic += 1
                continue
            counts = {unit: (mask & unit_masks[unit]).bit_count() for unit in units}
            most = max(counts.values())
            leaders = tuple(unit for unit in units if counts[unit] == most)
            if len(leaders) > 1:
                self.tied_logic += 1
            self.unit[name] = leaders[0] if len(leaders) == 1 else leaders

    # Register groups

    def find_groups(self):
        groups = {}
        for name, kind in self.kind.items():
            if kind in FLOP_KINDS:
                if kind == "gated":
                    key = ("gated", re.sub(r"\.u_cell$", "", self.flop_branch[name][1]))
                else:
                    key = (kind, register_name(name))
                groups.setdefault(key, []).append(name)
            elif kind == "spare_flop":
                groups.setdefault(("spare", "spare flops"), []).append(name)

        self.enable_found = 0
        self.enable_total = 0
        self.groups = []
        for (kind, label), flops in groups.items():
            flops.sort()
            branch = self.flop_branch.get(flops[0], ("port", next(iter(self.clock_rates))))
            if kind == "spare":
                cycle = max(self.clock_rates.values()) / 2
            else:
                cycle = self.cycle_rate(branch)
            changes = sum(self.rate(f"{flop}.Q")[0] for flop in flops) / len(flops) / cycle
            group = {
                "group": label,
                "kind": kind,
                "unit": "shared" if kind == "spare" else unit_of(
                    branch[1] if kind == "gated" else flops[0], self.level),
                "clock": self.port_of(branch) if kind != "spare" else None,
                "flops": len(flops),
                "mw": sum(self.mw(flop) for flop in flops),
                "changes": changes,
                "load_from": None,
                "load": None,
                "data": None,
            }
            if kind == "every_cycle":
                group["load"], group["load_from"] = 1.0, "clock"
                group["data"] = self.data_rate(flops, cycle)
            elif kind == "gated":
                gate = self.flop_branch[flops[0]][1]
                group["load"] = self.rate(f"{gate}.GCLK")[0] / (2 * cycle)
                group["load_from"] = "gate"
                group["data"] = self.data_rate(flops, cycle)
            elif kind == "enable":
                self.enable_group(group, flops, cycle)
            self.groups.append(group)
        self.groups.sort(key=lambda group: (-group["mw"], group["group"]))

    def data_rate(self, flops, cycle):
        return sum(self.rate(f"{flop}.D")[0] for flop in flops) / len(flops) / cycle

    def enable_group(self, group, flops, cycle):
        """Load share of a register from the tightest enable found for each of its flops."""
        bounds, data, enables = [], [], []
        for flop in flops:
            search = EnableSearch(self, flop)
            best = None
            for net, load_value in search.candidates:
                probability = self.net_activity(net)[1]
                load = probability if load_value else 1 - probability
                if best is None or load < best[0]:
                    best = (load, net, load_value)
            if best:
                bounds.append(best[0])
                enables.append((best[0], self.source_of(best[1])))
                data_net = search.data_net(best[1], best[2])
            else:
                data_net = None
            data.append(self.net_activity(data_net)[0] if data_net else self.rate(f"{flop}.D")[0])
        self.enable_total += len(flops)
        self.enable_found += len(bounds)
        group["data"] = sum(data) / len(data) / cycle
        group["enables_found"] = len(bounds)
        if 2 * len(bounds) >= len(flops):
            group["load"] = max(bounds)
            group["load_from"] = "enable" if len(bounds) == len(flops) else "enable, some flops"
            group["load_spread"] = [min(bounds), max(bounds)]
            group["enable_net"] = max(enables)[1]
        else:
            group["load"], group["load_from"] = group["changes"], "changes"

    def source_of(self, net):
        """The net that a net buffers or inverts."""
        driver = self.design.driver.get(net)
        while driver and driver[0] != "port" and self.kind.get(driver[0]) == "logic" and self.is_buffer(driver[0]):
            net = self.design.pins(driver[0])["A"]
            driver = self.design.driver.get(net)
        return net

    # Totals

    def kind_totals(self):
        totals = defaultdict(float)
        for name, kind in self.kind.items():
            totals[kind] += self.mw(name)
        return totals

    def unit_table(self):
        table = defaultdict(lambda: defaultdict(float))
        for name, kind in self.kind.items():
            column = "spare" if kind.startswith("spare") else kind
            units = self.unit[name] if isinstance(self.unit[name], tuple) else (self.unit[name],)
            for unit in units:
                table[unit][column] += self.mw(name) / len(units)
        return table

    def check_sums(self):
        totals = self.kind_totals()
        problems = []
        self.sums = {"power_mw": sum(totals.values()),
                     "register_groups_mw": sum(group["mw"] for group in self.groups),
                     "clock_branches_mw": sum(branch["mw"] for branch in self.branches)}
        self.sums.update({figure: sum(totals[kind] for kind in kinds) for figure, kinds in FIGURE_KINDS.items()})
        total = sum(totals.values())
        if abs(total - self.figures["power_mw"]) > self.tolerance:
            problems.append(f"instances add up to {total:.4f} mW, the report gives power_mw "
                            f"{self.figures['power_mw']:.4f} mW")
        for figure, kinds in FIGURE_KINDS.items():
            part = sum(totals[kind] for kind in kinds)
            if abs(part - self.figures[figure]) > self.tolerance:
                problems.append(f"{' + '.join(kinds)} add up to {part:.4f} mW, the report gives "
                                f"{figure} {self.figures[figure]:.4f} mW")
        groups = sum(group["mw"] for group in self.groups)
        if abs(groups - self.figures["sequential_power_mw"]) > self.tolerance:
            problems.append(f"register groups add up to {groups:.4f} mW, the report gives "
                            f"sequential_power_mw {self.figures['sequential_power_mw']:.4f} mW")
        branches = sum(branch["mw"] for branch in self.branches)
        if abs(branches - self.figures["clock_power_mw"]) > self.tolerance:
            problems.append(f"clock branches add up to {branches:.4f} mW, the report gives "
                            f"clock_power_mw {self.figures['clock_power_mw']:.4f} mW")
        energy = self.figures["power_mw"] * self.figures["workload_ns"] * 1e-3
        if abs(energy - self.figures["workload_energy_nj"]) > 1e-3 * energy:
            problems.append(f"power_mw times workload_ns is {energy:.1f} nJ, the report gives "
                            f"workload_energy_nj {self.figures['workload_energy_nj']:.1f} nJ")
        if problems:
            fail("sums do not reconcile (tolerance %.4f mW): %s" % (self.tolerance, "; ".join(problems)))

    def clock_branches(self):
        design = self.design
        branches = {}

        def branch_entry(branch):
            if branch not in branches:
                if branch[0] == "gate":
                    label = re.sub(r"\.u_cell$", "", branch[1])
                    power = self.mw(branch[1])
                    share = self.rate(f"{branch[1]}.GCLK")[0] / (2 * self.cycle_rate(branch))
                else:
                    label = f"{branch[1]}, ungated" if branch[0] == "port" else f"{branch[1]} (logic)"
                    power = 0.0
                    share = 1.0 if branch[0] == "port" else None
                branches[branch] = {"branch": label, "kind": branch[0], "buffers": 0, "sinks": 0,
                                    "leaves": set(), "leaf_sinks": 0, "mw": power, "share": share}
            return branches[branch]

        for name, branch in self.clock_buffers.items():
            entry = branch_entry(branch)
            entry["buffers"] += 1
            entry["mw"] += self.mw(name)
        for name, kind in self.kind.items():
            if kind == "gate":
                branch_entry(("gate", name))
        for name, pin, net, branch in self.sinks:
            entry = branch_entry(branch)
            entry["sinks"] += 1
            driver = design.driver[net][0]
            if driver in self.clock_buffers:
                entry["leaves"].add(driver)
                entry["leaf_sinks"] += 1
        result = []
        for entry in branches.values():
            leaves = len(entry.pop("leaves"))
            entry["leaves"] = leaves
            entry["sinks_per_leaf"] = entry.pop("leaf_sinks") / leaves if leaves else None
            result.append(entry)
        result.sort(key=lambda entry: (entry["kind"] != "port", -entry["mw"], entry["branch"]))
        return result


# Enable of a feedback-mux flop

PATTERNS = {}


def pattern(index, width):
    """Truth table of input index among log2(width) inputs."""
    key = (index, width)
    if key not in PATTERNS:
        block = 1 << index
        bits, period = ((1 << block) - 1) << block, 2 * block
        while period < width:
            bits |= bits << period
            period *= 2
        PATTERNS[key] = bits
    return PATTERNS[key]


class EnableSearch:
    """Nets near a flop's D pin whose one value makes the flop keep its Q.

    Two cones are tried: every cell within a few cells of D, and the cells on the paths
    from Q back to D widened by a few cells on their side inputs. Nets that feed a cone
    are taken as free inputs, so a net found here holds the flop whatever they carry.
    """

    reach = 6
    depths = (1, 2, 3, 4)
    widen = 4
    limit = 16

    def __init__(self, level, flop):
        self.level = level
        pins = level.design.pins(flop)
        self.d_net, self.q_net = pins["D"], pins["Q"]
        self.candidates = {}

        # Cones of all cells near D
        for depth in self.depths:
            cells = self.near_d(depth)
            cone = self.order(cells) if cells is not None else None
            if cone is None or len(cone[1]) > self.limit:
                break
            self.search(cone)

        # Cone of the feedback paths, widened step by step
        cells = set(self.feedback_path())
        for _ in range(self.widen + 1 if cells else 0):
            cone = self.order(cells)
            if len(cone[1]) > self.limit:
                break
            self.search(cone)
            wider = set(cells)
            for net in cone[1]:
                if self.function_of(net) and net != self.q_net:
                    wider.add(self.level.design.driver[net][0])
            if wider == cells:
                break
            cells = wider

    def near_d(self, depth):
        """Cells within depth cells of D, buffers and inverters free, or None when too many feed them."""
        design = self.level.design
        cells, reached = set(), {self.d_net: depth}
        queue = [self.d_net]
        for net in queue:
            function = self.function_of(net)
            if net == self.q_net or function is None:
                continue
            left = reached[net] - (0 if function[1] in ("A", "!(A)") else 1)
            if left < 0:
                continue
            name, pin = design.driver[net]
            cells.add(name)
            for input_pin, input_net in design.pins(name).items():
                if input_pin != pin and input_net is not None and reached.get(input_net, -1) < left:
                    reached[input_net] = left
                    queue.append(input_net)
            if len(queue) > 64 * self.limit:
                return None
        return cells

    def function_of(self, net):
        """The logic cell's function that drives a net, if the cone may take it in."""
        source = self.level.design.driver.get(net)
        if source is None or source[0] == "port" or self.level.kind.get(source[0]) != "logic":
            return None
        family = cell_family(self.level.design.cells[source[0]])
        if family not in FUNCTIONS or FUNCTIONS[family][1] in ("0", "1"):
            return None
        return FUNCTIONS[family]

    def feedback_path(self):
        """Cells on the paths from Q to D, at most reach cells long, buffers and inverters free."""
        design = self.level.design
        depth = {self.d_net: 0}
        queue = [self.d_net]
        for net in queue:
            function = self.function_of(net)
            if net == self.q_net or function is None:
                continue
            step = 0 if function[1] in ("A", "!(A)") else 1
            name, pin = design.driver[net]
            for input_pin, input_net in design.pins(name).items():
                if input_pin == pin or input_net is None:
                    continue
                if depth[net] + step <= self.reach and depth.get(input_net, self.reach + 1) > depth[net] + step:
                    depth[input_net] = depth[net] + step
                    queue.append(input_net)
        if self.q_net not in depth:
            return []

        distance = {}

        def to_q(net):
            if net == self.q_net:
                return 0
            if net in distance:
                return distance[net]
            distance[net] = self.reach + 1
            function = self.function_of(net)
            if function is not None and net in depth:
                step = 0 if function[1] in ("A", "!(A)") else 1
                name, pin = design.driver[net]
                nearest = min((to_q(input_net) for input_pin, input_net in design.pins(name).items()
                               if input_pin != pin and input_net is not None), default=self.reach + 1)
                distance[net] = min(nearest + step, self.reach + 1)
            return distance[net]

        return [design.driver[net][0] for net in depth
                if net != self.q_net and depth[net] + to_q(net) <= self.reach]

    def order(self, cells):
        """The cone's cells in order of evaluation and the nets that feed it."""
        design = self.level.design
        nodes, inputs, seen = [], [], set()
        self.constants = {}
        stack = [(self.d_net, False)]
        while stack:
            net, expanded = stack.pop()
            source = design.driver.get(net)
            inside = (source is not None and source[0] in cells and net != self.q_net
                      and None not in design.pins(source[0]).values())
            if expanded:
                nodes.append((net, source[0]))
                continue
            if net in seen:
                continue
            seen.add(net)
            if not inside:
                family = cell_family(design.cells.get(source[0], "")) if source else None
                if family in ("tiehi", "tielo"):
                    self.constants[net] = family == "tiehi"
                inputs.append(net)
                continue
            stack.append((net, True))
            name, pin = source
            for input_pin, input_net in design.pins(name).items():
                if input_pin != pin and input_net is not None and input_net not in seen:
                    stack.append((input_net, False))
        return nodes, inputs

    def search(self, cone):
        self.nodes, self.inputs = cone
        if self.q_net not in self.inputs:
            return
        low = self.evaluate({self.q_net: 0})
        high = self.evaluate({self.q_net: 1})
        follows = ~low[self.d_net] & high[self.d_net] & self.full
        if follows in (0, self.full):
            return
        for net in [net for net, _ in reversed(self.nodes)] + self.inputs:
            if net in (self.q_net, self.d_net) or low[net] != high[net] or low[net] in (0, self.full):
                continue
            for hold_value, hold_set in ((0, ~low[net] & self.full), (1, low[net])):
                if hold_set & ~follows == 0:
                    self.candidates.setdefault((net, 1 - hold_value), (cone, dict(self.constants)))

    def evaluate(self, forced):
        width = 1 << len(self.inputs)
        self.full = full = (1 << width) - 1
        values = {}
        forced = {**self.constants, **forced}
        for index, net in enumerate(self.inputs):
            values[net] = (full if forced[net] else 0) if net in forced else pattern(index, width)
        for net, name in self.nodes:
            if net in forced:
                values[net] = full if forced[net] else 0
                continue
            pin, expression = PYTHON_FUNCTIONS[cell_family(self.level.design.cells[name])]
            bound = {key: values[value] for key, value in self.level.design.pins(name).items() if key != pin}
            values[net] = eval(expression, {"__builtins__": {}}, bound) & full
        return values

    def data_net(self, enable, load_value):
        """The net that carries the new data while the enable loads, if the cone has one."""
        (self.nodes, self.inputs), self.constants = self.candidates[(enable, load_value)]
        loading = self.evaluate({enable: load_value})
        holding = self.evaluate({enable: 1 - load_value})
        wanted = loading[self.d_net]
        for net in [net for net, _ in reversed(self.nodes)] + self.inputs:
            if net in (self.d_net, enable) or loading[net] != holding[net]:
                continue
            if loading[net] in (wanted, ~wanted & self.full):
                return net
        return None


PYTHON_FUNCTIONS = {
    family: (pin, compile(function.replace("!", "~").replace("*", "&").replace("+", "|"), family, "eval"))
    for family, (pin, function) in FUNCTIONS.items()
}


# Output

def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines)


def number(value, digits=2):
    if value is None:
        return ""
    return f"{value:.{digits}f}"


def share(value):
    if value is None:
        return ""
    return f"{value * 100:.1f} %"


def generated(*paths):
    names = [checkout_path(path) for path in paths]
    listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    return f".. Generated by scripts/power_table.py from {listed}. Do not edit."


def render(level, rows_shown):
    figures = level.figures
    name = level.level
    parts = []

    # Level figures
    header = generated(level.report_path)
    rows = [[figure, number(figures[figure], 1 if figure == "workload_energy_nj" else 2)]
            for figure in LEVEL_FIGURES]
    parts.append(header + "\n\n" + table(f"Power figures of {name} on the workload", ["Figure", "Value"], rows))

    # By unit and kind
    units = level.unit_table()
    kinds = [kind for kind, _ in KINDS if any(units[unit].get(kind) for unit in units)
             or kind in ("every_cycle", "enable", "gated", "logic")]
    order = sorted(units, key=lambda unit: (unit == "shared", -sum(units[unit].values()), unit))
    rows = []
    for unit in order:
        rows.append([unit] + [number(units[unit][kind]) if kind in units[unit] else "" for kind in kinds]
                    + [number(sum(units[unit].values()))])
    totals = [sum(units[unit].get(kind, 0.0) for unit in units) for kind in kinds]
    rows.append(["Total"] + [number(value) for value in totals] + [number(sum(totals))])
    header = generated(level.instances_path, level.netlist_path,
                       *[path for path, _ in level.partition_reports.values()])
    note = ("Logic cells carry no unit in their names. Each is given the unit of the registers and "
            "macro inputs that its output reaches first, forward through logic, by majority, "
            "and \"shared\" when it reaches none. A cell that reaches as many in two or more units "
            f"is split evenly among them ({level.tied_logic} cells). The ungated clock tree and the "
            "spare cells are shared, and a gate's own tree goes to the gate's unit.")
    if level.partition_reports:
        note += (" Each partition counts with the power_mw of its own run ("
                 + ", ".join(f"{cell} {power:.2f} mW" for cell, (_, power) in level.partition_reports.items())
                 + ").")
    parts.append(header + "\n\n" + table(f"Power of {name} by unit and kind, in mW", ["Unit"]
                 + [KIND_TITLES[kind] for kind in kinds] + ["Total"], rows) + "\n\n" + note)

    # Clock tree
    rows = []
    branches = level.branches
    for entry in branches:
        rows.append([entry["branch"], entry["buffers"], entry["sinks"], entry["leaves"],
                     number(entry["sinks_per_leaf"], 1), share(entry["share"]), number(entry["mw"], 3)])
    rows.append(["Total", sum(entry["buffers"] for entry in branches), sum(entry["sinks"] for entry in branches),
                 sum(entry["leaves"] for entry in branches), "", "",
                 number(sum(entry["mw"] for entry in branches), 3)])
    header = generated(level.instances_path, level.netlist_path, level.activity_path)
    note = ("A gate's row holds the gate and the buffers below it, and its sinks are the clock pins "
            "below it. Sinks of the ungated tree include the clock pins of the gates, SRAMs and "
            "partitions. A leaf is a buffer that drives a sink, and the clock column is the share of "
            "cycles in which the branch's clock runs.")
    parts.append(header + "\n\n" + table(f"Clock tree of {name} by branch",
                 ["Branch", "Buffers", "Sinks", "Leaves", "Sinks a leaf", "Clock", "mW"], rows) + "\n\n" + note)

    # Register groups
    shown = level.groups[:rows_shown]
    rest = level.groups[rows_shown:]
    rows = []
    marks = {"changes": " (c)", "enable, some flops": " (p)"}
    for group in shown:
        rows.append([group["group"], group["unit"], KIND_TITLES.get(group["kind"], "Spare flops"),
                     group["flops"], number(group["mw"], 3),
                     share(group["load"]) + marks.get(group["load_from"], ""),
                     share(group["changes"]), share(group["data"])])
    folded = defaultdict(list)
    for group in rest:
        folded[group["kind"]].append(group)
    for kind, groups in folded.items():
        flops = sum(group["flops"] for group in groups)
        rows.append([f"{len(groups)} smaller groups", "", KIND_TITLES.get(kind, "Spare flops"), flops,
                     number(sum(group["mw"] for group in groups), 3), "", "", ""])
    rows.append(["Total", "", "", sum(group["flops"] for group in level.groups), number(
        sum(group["mw"] for group in level.groups), 3), "", "", ""])
    header = generated(level.instances_path, level.netlist_path, level.activity_path)
    counted = Counter(group["load_from"] for group in level.groups)
    note = ("Flops with an enable are grouped by their RTL register and gated flops by their gate. "
            "The loads column is the share of cycles in which a group loads. For a gated group it is "
            "the gate's GCLK toggle rate over its clock's. For a group with an enable it comes from "
            "the enable, a net near the D pin whose one value makes the flop keep its Q whatever "
            "the other inputs of the cone carry (the select of the feedback mux). Of all such nets "
            "of a flop the one with the smallest load probability is taken, by its static "
            "probability, and the group takes its largest flop, so that a counter gets its count "
            f"enable and not the carry of a high bit. The enable was found for {level.enable_found} "
            f"of {level.enable_total} flops with an enable.")
    if counted["enable, some flops"]:
        note += (f" For the {counted['enable, some flops']} groups marked (p), it was found for at "
                 "least half of the flops but not for all, and the column gives the largest of those.")
    if counted["changes"]:
        note += (f" For the {counted['changes']} groups marked (c), it was found for fewer than half, "
                 "and the column gives instead the share of cycles in which the value changes, "
                 "which is a lower bound of the load share.")
    note += (" The changes column is that share for every group, the Q toggles a cycle averaged over "
             "the flops. The data column is the toggle rate a cycle of the D source, averaged over "
             "the flops: the new-data input of the feedback mux where the cone has it as a net, "
             "otherwise the D pin.")
    if rest:
        note += (f" The JSON lists all {len(level.groups)} groups, and the {len(rest)} smaller ones "
                 "are folded here by kind.")
    parts.append(header + "\n\n" + table(f"Register groups of {name}", ["Group", "Unit", "Kind", "Flops", "mW",
                 "Loads", "Changes", "Data"], rows) + "\n\n" + note)
    return "\n\n\n".join(parts) + "\n"


def summary(level):
    units = level.unit_table()
    return {
        "level": level.level,
        "inputs": {
            "report": checkout_path(level.report_path),
            "instances": checkout_path(level.instances_path),
            "activity": checkout_path(level.activity_path),
            "netlist": checkout_path(level.netlist_path),
            "liberty": [checkout_path(path) for path in level.libraries],
            "partitions": {cell: {"report": checkout_path(path), "power_mw": power}
                           for cell, (path, power) in level.partition_reports.items()},
        },
        "figures": {figure: level.figures[figure] for figure in LEVEL_FIGURES},
        "sums": level.sums,
        "tolerance_mw": level.tolerance,
        "clock_rates": level.clock_rates,
        "units": {unit: dict(kinds) for unit, kinds in units.items()},
        "kinds": dict(level.kind_totals()),
        "clock_tree": level.branches,
        "groups": level.groups,
        "enable_flops": {"found": level.enable_found, "total": level.enable_total},
        "logic": {"tied": level.tied_logic, "unassigned_with_power": level.unassigned_logic,
                  "on_loops": level.looped_logic},
    }


def main():
    parser = argparse.ArgumentParser(
        description="Write the power tables of one level from its sign-off run and its final netlist.")
    parser.add_argument("signoff", help="the level's sign-off folder, e.g. build/signoff/ldc_cam")
    parser.add_argument("netlist", help="the level's final netlist, e.g. build/ldc_cam/final/ldc_cam.v")
    parser.add_argument("-o", "--output", help="reStructuredText file (default: standard output)")
    parser.add_argument("--json", help="JSON file of the same numbers")
    parser.add_argument("--partition", action="append", metavar="CELL=REPORT",
                        help="report.json of a partition's own run (default: the sign-off folder's "
                             "sibling named after the cell)")
    parser.add_argument("--rows", type=int, default=40, help="register groups listed before folding (default 40)")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="largest difference between a sum and its report figure, in mW (default 0.005)")
    args = parser.parse_args()

    try:
        level = Level(args)
        text = render(level, args.rows)
        data = summary(level)
    except InputError as error:
        print(f"power_table.py: error: {error}", file=sys.stderr)
        return 1
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    if args.json:
        Path(args.json).write_text(json.dumps(data, indent=1, sort_keys=False) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
