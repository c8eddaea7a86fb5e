import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port names in header order
        self.directions = {}            # port name -> input, output or inout
        self.ranges = {}                # vector name -> (msb, lsb)
        self.instances = {}             # instance name -> (master, {pin bit: net bit})
        self.assigns = []               # (left bit, right bit)

    def bits(self, name):
        """Every bit of a port or wire, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("unreadable text at %r" % text[position:position + 40])
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "").lower()
    if base != "b":
        if not digits.isdigit() and base != "h":
            raise NetlistError("unsupported constant " + text)
        value = int(digits, 16 if base == "h" else 10)
        digits = format(value, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b" + digit for digit in digits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        item = self.items[self.position]
        if value is not None and item[1] != value:
            raise NetlistError("expected %r, found %r near token %d" % (value, item[1], self.position))
        self.position += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """An expression of nets as a list of bits, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError("unexpected %r in an expression" % value)
        self.take()
        if kind == "name" and self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                vector = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if vector:
                        module.ranges[name] = vector
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits to %d in %s" % (len(right), len(left), module.name))
                module.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                master = self.take()[1]
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    pins[pin] = bits
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)
            else:
                raise NetlistError("unexpected %r in module %s" % (value, module.name))


def read_verilog(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parser = Parser(text)
        while parser.peek()[0] is not None:
            if parser.peek()[1] != "module":
                raise NetlistError("%s: unexpected %r outside a module" % (path, parser.peek()[1]))
            module = parser.module()
            modules[module.name] = module
    return modules


def read_lef_pins(paths):
    """Pin directions of every LEF macro: {macro: {pin: direction}}."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


class Design:
    """A hierarchy of netlist modules over leaf cells whose pins a LEF gives."""

    def __init__(self, modules, masters, top):
        if top not in modules:
            raise NetlistError("no module %s in the netlists" % top)
        self.modules = modules
        self.masters = masters
        self.top = top
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    def pin_bits(self, master, pin, count):
        """Names of a master pin's bits, most significant first."""
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) != count:
                raise NetlistError("%s.%s has %d bits, connected to %d" % (master, pin, len(bits), count))
            return bits
        if count == 1:
            return [pin]
        return ["%s[%d]" % (pin, index) for index in range(count - 1, -1, -1)]

    def direction(self, master, pin):
        if master in self.modules:
            base = pin.split("[")[0]
            return self.modules[master].directions.get(base)
        if master not in self.masters:
            raise NetlistError("no LEF or netlist for cell %s" % master)
        return self.masters[master].get(pin)

    def index_drivers(self, module):
        drivers = {}

        def add(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise NetlistError("net %s in %s has two drivers" % (net, module.name))
            drivers[net] = driver

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    if self.direction(master, pin_bit) == "output":
                        add(net, ("cell", name, pin_bit))
        return drivers

    def connection(self, module, instance, pin_bit):
        master, pins = self.modules[module].instances[instance]
        for pin, nets in pins.items():
            for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                if bit == pin_bit:
                    return net
        return None
