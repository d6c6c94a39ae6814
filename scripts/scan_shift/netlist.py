"""Structural Verilog netlists as written by OpenROAD: modules, ports, instances and their pin nets."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=])
""", re.S | re.X)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped" and re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", value):
            value = value[1:]
        yield kind, value


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.modules = parse(list(tokens(handle.read())))

    def module(self, name):
        for module in self.modules:
            if module.name == name:
                return module
        raise KeyError(f"{self.path} has no module {name}")


def parse(stream):
    modules = []
    index = 0

    def expect(value):
        nonlocal index
        if stream[index][1] != value:
            raise SyntaxError(f"expected {value!r}, found {stream[index][1]!r}")
        index += 1

    def net_expression():
        # a net, a bit of a bus, a constant or a concatenation, as a list of bit names
        nonlocal index
        kind, value = stream[index]
        if value == "{":
            index += 1
            bits = []
            while stream[index][1] != "}":
                bits.extend(net_expression())
                if stream[index][1] == ",":
                    index += 1
            index += 1
            return bits
        if value == ")":
            return []
        index += 1
        if kind == "number":
            return [value]
        if stream[index][1] == "[":
            index += 1
            high = stream[index][1]
            index += 1
            if stream[index][1] == ":":
                index += 1
                low = stream[index][1]
                index += 1
                expect("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            expect("]")
            return [f"{value}[{high}]"]
        return [value]

    while index < len(stream):
        kind, value = stream[index]
        if value != "module":
            raise SyntaxError(f"expected module, found {value!r}")
        index += 1
        module = Module(stream[index][1])
        index += 1
        expect("(")
        while stream[index][1] != ")":
            if stream[index][1] != ",":
                module.ports.append(stream[index][1])
            index += 1
        index += 1
        expect(";")
        while stream[index][1] != "endmodule":
            word = stream[index][1]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if stream[index][1] == "[":
                    high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
                    width = (high, low)
                    index += 5
                while True:
                    name = stream[index][1]
                    index += 1
                    if word != "wire":
                        module.directions[name] = word
                        module.widths[name] = width
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                index += 1
                left = net_expression()
                expect("=")
                right = net_expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(word, stream[index + 1][1])
                index += 2
                expect("(")
                while stream[index][1] != ")":
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    instance.pins[pin] = net_expression()
                    expect(")")
                    if stream[index][1] == ",":
                        index += 1
                index += 1
                expect(";")
                module.instances.append(instance)
        index += 1
        modules.append(module)
    return modules


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
