"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("%s:%d: unreadable text %r" % (path, line, text[position:position + 30]))
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "line_comment", "block_comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind
            raise NetlistError("%s:%d: expected %s, found %r" % (self.path, token[2], wanted, token[1]))
        self.index += 1
        return token

    def fail(self, text):
        raise NetlistError("%s:%d: %s" % (self.path, self.peek()[2], text))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            token = self.take(kind="name")
            if token[1] != "module":
                raise NetlistError("%s:%d: unexpected %r outside a module" % (self.path, token[2], token[1]))
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in DECLARATIONS:
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                self.fail("unexpected %r" % token[1])

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of a connection or assignment, most significant first"""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "constant":
            self.take()
            width, _, digits = token[1].partition("'")
            base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
            value = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                self.fail("constant %s is not binary" % token[1])
            count = int(width) if width else len(value)
            value = value.rjust(count, "0")[-count:]
            return ["1'b" + bit for bit in value]
        if token[0] == "name":
            name = self.take()[1]
            if self.peek()[1] != "[":
                return module.bits(name)
            self.take("[")
            first = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take(kind="number")[1])
                self.take("]")
                step = -1 if first >= last else 1
                return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, first)]
        self.fail("unexpected %r in an expression" % token[1])

    def assign(self, module):
        line = self.take("assign")[2]
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError("%s:%d: assignment of %d bits to %d" % (self.path, line, len(right), len(left)))
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell = self.take(kind="name")[1]
        name = self.take(kind="name")[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            connections[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def read(path):
    """Modules of a netlist file by name"""
    with open(path) as handle:
        text = handle.read()
    modules = Parser(tokenize(text, path), path).modules()
    if not modules:
        raise NetlistError("%s: no module" % path)
    return modules
