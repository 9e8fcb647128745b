"""Structural Verilog netlists and the cell facts of a Liberty library."""

import re


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def _liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def _liberty_groups(tokens):
    """Nested groups as (name, args, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";" and tokens[end] != "}":
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1][2][token] = value
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                end += 1
            position = end
            continue
        position += 1
    if len(stack) != 1:
        raise NetlistError("unbalanced braces in Liberty")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.flop = None
        self.latch = False
        self.clock_gate = False

    @property
    def sequential(self):
        return self.flop is not None or self.latch


def read_liberty(path):
    """Cells by name, with pin directions, output functions and flop facts."""
    with open(path) as handle:
        root = _liberty_groups(_liberty_tokens(handle.read()))
    cells = {}
    for library in root[3]:
        for group in library[3]:
            if group[0] != "cell":
                continue
            cell = Cell(group[1][0])
            cell.clock_gate = "clock_gating_integrated_cell" in group[2]
            for child in group[3]:
                kind = child[0]
                if kind == "pin":
                    direction = child[2].get("direction")
                    if direction == "input":
                        cell.inputs.add(child[1][0])
                    elif direction == "output":
                        cell.outputs[child[1][0]] = child[2].get("function", "")
                elif kind == "ff":
                    cell.flop = {"state": child[1], **child[2]}
                elif kind in ("latch", "statetable"):
                    cell.latch = True
            cells[cell.name] = cell
    if not cells:
        raise NetlistError(f"no cells in {path}")
    return cells


def pass_through(cell):
    """(input, inverting) for a buffer or inverter, else None."""
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    source = next(iter(cell.inputs))
    function = re.sub(r"[\s()]", "", next(iter(cell.outputs.values())))
    if function == source:
        return source, False
    if function in (f"!{source}", f"{source}'"):
        return source, True
    return None


# Verilog

VERILOG_TOKEN = re.compile(
    r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]|\S")


def _verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class _Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bit names of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d+'", token):
            self.take()
            base = token.split("'")[1].lstrip("sS")[0].lower()
            width = int(token.split("'")[0])
            digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
            if base != "b":
                value = int(digits, {"o": 8, "d": 10, "h": 16}[base])
                digits = format(value, f"0{width}b")
            digits = digits.rjust(width, "0")
            return [f"1'b{digit}" for digit in digits[-width:]]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            token = self.peek()
            if token in ("input", "output", "inout", "wire"):
                self.take()
                declared_range = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if token != "wire":
                        module.directions[name] = token
                    if declared_range:
                        module.ranges[name] = declared_range
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                module.assigns += list(zip(target, source))
            else:
                instance = Instance(self.take(), self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module


def read_verilog(path):
    """Modules of a structural netlist by name."""
    with open(path) as handle:
        parser = _Parser(_verilog_tokens(handle.read()), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected a module, found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
