"""Flat netlists of the kit's cells and the simulated words of their nets.

The word of a net holds its value under many random input vectors at once:
every register output, macro output and input port gets a word drawn from its
name, and each gate's word follows from its Liberty function. Two netlists
drawn with the same seed agree on every net whose function is the same, which
makes the words a quick comparison of functions, and no proof.
"""

import collections
import hashlib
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
            sys.exit(f"netlist: no LEF view of {master} ({self.path})")
        if pin not in pins:
            sys.exit(f"netlist: {master} has no pin {pin} ({self.path})")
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
                sys.exit(f"netlist: assign statements are not handled ({self.path}): {statement[:80]}")
            match = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"netlist: unparsed statement in {self.path}: {statement[:120]}")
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
                        sys.exit(f"netlist: {inst}.{pin} has {len(items)} nets for {len(bits)} bits")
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
                sys.exit(f"netlist: constant on a pin of {inst} ({self.path})")
            self.insts[inst] = master
            self.conns[inst] = pins
        for port in self.inputs:
            self.driver[port] = ("", port)
        for inst, pins in self.conns.items():
            master = self.insts[inst]
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"netlist: {net} has two drivers in {self.path}")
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
        sys.exit(f"netlist: Liberty function not handled: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(~]", expression):
        sys.exit(f"netlist: Liberty function with an implied AND: {text}")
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
                sys.exit(f"netlist: no Liberty function for {master}/{pin}")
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
        # leaf name -> name whose word it takes (a spare flop that stands for
        # a register of the new RTL)
        self.rename = {}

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
                sys.exit(f"netlist: combinational loop through {net} in {self.netlist.path}")
            return value
        if depth > 20000:
            sys.exit(f"netlist: cone too deep at {net} in {self.netlist.path}")
        driver = self.netlist.driver.get(net)
        if driver is None:
            sys.exit(f"netlist: undriven net {net} in {self.netlist.path}")
        inst, pin = driver
        if inst == "":
            value = self.leaf("port/" + pin)
        else:
            master = self.netlist.insts[inst]
            if self.cells.is_leaf(master):
                key = inst + "/" + pin
                value = self.leaf(self.rename.get(key, key))
            else:
                self.memo[net] = None
                names, function = self.cells.function(master, pin)
                values = {}
                for name in names:
                    if name not in self.netlist.conns[inst]:
                        sys.exit(f"netlist: {inst} ({master}) has no net on {name}")
                    values[name] = self.of(self.netlist.conns[inst][name], depth + 1)
                value = function(values)
        self.memo[net] = value
        return value


