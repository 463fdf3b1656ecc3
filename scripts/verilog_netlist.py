"""Structural Verilog netlist reader."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(?<!\\)//.*$", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b.lower()}" for b in bits]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        name = strip_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name) if name in module.widths else [name]


def read_netlists(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens_of(handle.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(strip_name(reader.take()))
            while reader.take() != ";":
                pass
            while True:
                token = reader.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    span = (None, None)
                    if reader.peek() == "[":
                        span = reader.range()
                    while True:
                        name = strip_name(reader.take())
                        module.widths[name] = span
                        if token != "wire":
                            module.ports[name] = token
                        if reader.take() == ";":
                            break
                elif token == "assign":
                    raise NetlistError(f"{module.name}: assign statements are not read")
                else:
                    cell = strip_name(token)
                    name = strip_name(reader.take())
                    pins = {}
                    reader.take("(")
                    while reader.peek() != ")":
                        reader.take(".")
                        pin = strip_name(reader.take())
                        reader.take("(")
                        pins[pin] = reader.expression(module)
                        reader.take(")")
                        if reader.peek() == ",":
                            reader.take(",")
                    reader.take(")")
                    reader.take(";")
                    module.instances[name] = (cell, pins)
            modules[module.name] = module
    return modules


def pin_direction(modules, cell, pin):
    if cell in modules:
        base = pin.split("[")[0]
        return modules[cell].ports.get(base, "input")
    return "output" if pin in OUTPUT_PINS else "input"


def drivers(modules, module):
    """Map each net bit to the (instance, pin bit) that drives it."""
    result = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if pin_direction(modules, cell, pin) != "output":
                continue
            if cell in modules:
                pin_bits = modules[cell].port_bits(pin)
            else:
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            if len(pin_bits) != len(bits):
                raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(pin_bits)} bits, connection {len(bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                if net in result:
                    raise NetlistError(f"{module.name}: net {net} has two drivers")
                result[net] = (name, pin_bit)
    return result


def pin_net(modules, module, instance, pin_bit):
    """Net bit on one bit of an instance pin."""
    cell, pins = module.instances[instance]
    base = pin_bit.split("[")[0]
    if base not in pins:
        return None
    bits = pins[base]
    if cell in modules:
        names = modules[cell].port_bits(base)
    else:
        names = [base] if len(bits) == 1 else [f"{base}[{i}]" for i in range(len(bits) - 1, -1, -1)]
    return dict(zip(names, bits)).get(pin_bit)
