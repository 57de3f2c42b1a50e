"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        found.append((kind, match.group(kind)))
    return found


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def __repr__(self):
        return f"{self.master} {self.name}"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """List the bit names of a declared net or port, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return {name: self.bits(name) for name in self.ports}

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def connections(self):
        """Map each net to the (instance, pin) pairs on it"""
        found = {}
        for inst in self.instances.values():
            for pin, bit in inst.pins.items():
                if bit is not None:
                    found.setdefault(self.net(bit), []).append((inst, pin))
        return found


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        spot = self.index + offset
        return self.items[spot] if spot < len(self.items) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if kind == "end":
            raise NetlistError("the netlist ends early")
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r} after {self.context()}")
        self.index += 1
        return text

    def context(self):
        return " ".join(text for _, text in self.items[max(0, self.index - 8):self.index])

    def identifier(self):
        kind, text = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {text!r} after {self.context()}")
        self.index += 1
        return text

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def number(self):
        kind, text = self.peek()
        if kind != "number":
            raise NetlistError(f"expected a number, found {text!r} after {self.context()}")
        self.index += 1
        return int(text)


def constant_bits(text):
    """Expand a sized constant into bit names such as 1'b0, most significant first"""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"1'b{int(text) & 1}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return [f"1'b{digits[-1].lower()}"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def expression(reader, module):
    """Read a connection and give its bit names, most significant first"""
    kind, text = reader.peek()
    if text == "{":
        reader.take("{")
        bits = []
        while True:
            if reader.peek()[1] == "}":
                break
            bits += expression(reader, module)
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take("}")
        return bits
    if kind == "number":
        reader.take()
        return constant_bits(text)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.number()
        low = high
        if reader.peek()[1] == ":":
            reader.take(":")
            low = reader.number()
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(name)


def read(text, stop_masters=()):
    """Read every module of a netlist; instance pins are bound after all declarations are known"""
    reader = Reader(text)
    modules = {}
    pending = []
    while reader.peek()[0] != "end":
        word = reader.take()
        if word != "module":
            raise NetlistError(f"expected a module, found {word!r}")
        module = Module(reader.identifier())
        modules[module.name] = module
        if reader.peek()[1] == "(":
            reader.take("(")
            while reader.peek()[1] != ")":
                kind, text = reader.peek()
                if text in ("input", "output", "inout"):
                    raise NetlistError(f"module {module.name}: port declarations in the header are not read")
                module.ports.append(reader.identifier())
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
        reader.take(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                bounds = None
                if reader.peek()[1] == "[":
                    reader.take("[")
                    high = reader.number()
                    reader.take(":")
                    low = reader.number()
                    reader.take("]")
                    bounds = (high, low)
                while True:
                    name = reader.identifier()
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if reader.peek()[1] == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
                continue
            if word == "assign":
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
                pending.append((module, "assign", left, right))
                continue
            master = word
            if reader.peek()[1] == "#":
                raise NetlistError(f"module {module.name}: parameters on {master} are not read")
            inst = Instance(master, reader.identifier())
            reader.take("(")
            connections = []
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                bits = [] if reader.peek()[1] == ")" else expression(reader, module)
                reader.take(")")
                connections.append((pin, bits))
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances[inst.name] = inst
            pending.append((module, inst, connections, None))

    # Bind pins bit by bit, now that every module's ports are known
    for module, inst, connections, right in pending:
        if inst == "assign":
            for target, source in zip(connections, right):
                if target != source:
                    module.aliases[target] = source
            continue
        child = modules.get(inst.master)
        for pin, bits in connections:
            if child and pin in child.ranges:
                names = child.bits(pin)
                if len(bits) != len(names):
                    raise NetlistError(f"{inst.name}.{pin} has {len(bits)} bits, the port {len(names)}")
                for name, bit in zip(names, bits):
                    inst.pins[name] = bit
            elif len(bits) > 1:
                # Macros without a module take their buses as [width-1:0]
                for offset, bit in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            else:
                inst.pins[pin] = bits[0] if bits else None
    return modules


def read_file(path):
    with open(path) as handle:
        return read(handle.read())


def is_output(inst, pin, modules):
    child = modules.get(inst.master)
    if child:
        base = pin.split("[")[0]
        return child.directions.get(base) == "output"
    return pin in OUTPUT_PINS
