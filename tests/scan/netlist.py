"""Structural Verilog netlists and cell ports"""

import re

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|`[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)
DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "logic", "reg", "tri", "signed", "unsigned", "supply0", "supply1")


class NetlistError(Exception):
    pass


def tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "`"))]


def instance_name(name):
    """Name of an instance as the layout database and the chain files give it"""
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port: (direction, msb, lsb), msb None for a scalar
        self.widths = {}       # net or port: (msb, lsb)
        self.instances = {}    # name: (master, {pin: [net bits, most significant first]})
        self.assigns = {}      # net bit: net bit that drives it

    def bits(self, name):
        """Bits of a whole net, most significant first"""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        """An optional [msb:lsb], as integers"""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb


def read_expression(reader, module):
    """Net bits of a connection or an assignment, most significant first"""
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.take() == "}":
                return bits
    if token in (")", ","):
        return []
    reader.take()
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")
        digits = value[1:].replace("_", "")
        if value[0] not in "bB":
            digits = format(int(digits, {"h": 16, "o": 8, "d": 10}[value[0].lower()]), "b")
        count = int(width) if width else len(digits)
        return ["1'b" + digit for digit in digits.zfill(count)[-count:]]
    if re.fullmatch(r"\d+", token):
        return ["1'b" + digit for digit in format(int(token), "b")]
    name = token
    if reader.peek() == "[" and not name.startswith("\\"):
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def read_declaration(reader, module, direction):
    while reader.peek() in TYPES:
        reader.take()
    width = reader.range()
    while True:
        name = instance_name(reader.take())
        module.ports[name] = (direction,) + (width or (None, None))
        if width:
            module.widths[name] = width
        if reader.take() == ";":
            return


def read_module(reader, ports_only):
    module = Module(instance_name(reader.take()))
    if reader.peek() == "#":
        reader.take("#")
        reader.skip_balanced("(", ")")

    # Header, in either the list or the ANSI style
    ansi = False
    if reader.peek() == "(":
        reader.take("(")
        direction = None
        width = None
        while True:
            token = reader.take()
            if token == ")":
                break
            if token in DIRECTIONS:
                direction = token
                width = None
                ansi = True
            elif token in TYPES:
                continue
            elif token == "[":
                reader.position -= 1
                width = reader.range()
            elif token != ",":
                name = instance_name(token)
                module.ports[name] = (direction,) + (width or (None, None))
                if width:
                    module.widths[name] = width
    reader.take(";")

    # Ports alone, from a cell or macro model
    if ports_only:
        while True:
            token = reader.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS and not ansi:
                read_declaration(reader, module, token)

    # Declarations, assignments and instances of a netlist
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS:
            read_declaration(reader, module, token)
        elif token in TYPES:
            while reader.peek() in TYPES:
                reader.take()
            width = reader.range()
            while True:
                name = reader.take()
                if width:
                    module.widths[name] = width
                if reader.take() == ";":
                    break
        elif token == "assign":
            target = read_expression(reader, module)
            reader.take("=")
            source = read_expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.path}: assignment of {len(source)} bits to {len(target)}")
            module.assigns.update(zip(target, source))
        elif reader.peek() == "#" or re.fullmatch(r"[A-Za-z_\\].*", reader.peek() or ""):
            master = token
            if reader.peek() == "#":
                reader.take("#")
                reader.skip_balanced("(", ")")
            name = instance_name(reader.take())
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.take() == ",":
                    continue
                pin = reader.take()
                reader.take("(")
                pins[pin] = read_expression(reader, module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances[name] = (master, pins)
        else:
            raise NetlistError(f"{reader.path}: cannot read the statement at '{token}' in {module.name}")


def read_modules(path, ports_only=False):
    """Every module of a Verilog file, by name"""
    with open(path) as handle:
        reader = Reader(tokens(handle.read()), path)
    modules = {}
    while reader.peek() is not None:
        token = reader.take()
        if token == "module":
            module = read_module(reader, ports_only)
            modules[module.name] = module
        elif token == "primitive":
            while reader.take() != "endprimitive":
                pass
    return modules


def pin_bits(ports, pin, count):
    """Bit names of an instance pin, most significant first"""
    direction, msb, lsb = ports[pin]
    if msb is None:
        if count != 1:
            raise NetlistError(f"scalar pin {pin} takes {count} bits")
        return [pin]
    step = -1 if msb >= lsb else 1
    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
    if len(names) != count:
        raise NetlistError(f"pin {pin} of {len(names)} bits takes {count}")
    return names


class Design:
    """A netlist module with the ports of every master that it instantiates"""

    def __init__(self, module, masters):
        self.module = module
        self.drivers = {}
        self.pins = {}
        self.outputs = {}
        self.masters = {}
        for name, (master, connections) in module.instances.items():
            if master not in masters:
                raise NetlistError(f"{module.name}: no ports known for {master} ({name})")
            ports = masters[master]
            self.masters[name] = master
            self.pins[name] = {}
            self.outputs[name] = set()
            for pin, nets in connections.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                for bit, net in zip(pin_bits(ports, pin, len(nets)), nets):
                    self.pins[name][bit] = net
                    if ports[pin][0] == "output":
                        self.drivers[net] = (name, bit)
                        self.outputs[name].add(bit)
        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                for net in module.bits(port):
                    self.drivers[net] = ("port", net)

    def driver(self, net):
        """Driver of a net bit: ('port', bit), ('const', value) or (instance, pin bit)"""
        seen = set()
        while net in self.module.assigns and net not in seen:
            seen.add(net)
            net = self.module.assigns[net]
        if net.startswith("1'b"):
            return ("const", net[3:])
        if net not in self.drivers:
            raise NetlistError(f"{self.module.name}: net {net} has no driver")
        return self.drivers[net]
