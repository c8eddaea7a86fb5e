import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "checks"))
import netlist  # noqa: E402

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


FLIP = bool(os.environ.get("FLIP"))


class LogicError(Exception):
    pass


# LIBERTY FUNCTIONS
def read_liberty(paths):
    """{cell: {"outputs": {pin: function}, "inputs": [pins], "state": bool}} for every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if STATE.match(line):
                    cell["state"] = True
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = DIRECTION.match(line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    if direction == "output":
                        cell.setdefault("output_pins", set()).add(pin)
                    continue
                match = FUNCTION.match(line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    if not cells:
        raise LogicError("no cells read from the Liberty files")
    return cells


TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<op>[!'*&+|^()])|(?P<const>[01]))")


def compile_function(text):
    """A Liberty function as Python source over the names of its pins and MASK."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LogicError("unreadable function %r" % text)
        position = match.end()
        items.append((match.lastgroup, match.group(match.lastgroup)))
    items.append(("end", None))
    index = [0]

    def peek():
        return items[index[0]]

    def take():
        item = items[index[0]]
        index[0] += 1
        return item

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = "(MASK ^ %s)" % primary()
        elif kind == "op" and value == "(":
            result = disjunction()
            if take() != ("op", ")"):
                raise LogicError("unbalanced function %r" % text)
        elif kind == "name":
            result = "v[%r]" % value
        elif kind == "const":
            result = "MASK" if value == "1" else "0"
        else:
            raise LogicError("unexpected %r in %r" % (value, text))
        while peek() == ("op", "'"):
            take()
            result = "(MASK ^ %s)" % result
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = "(%s ^ %s)" % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] in ("name", "const") or peek() in (("op", "!"), ("op", "(")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            result = "(%s & %s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result = "(%s | %s)" % (result, conjunction())
        return result

    source = disjunction()
    if peek()[0] != "end":
        raise LogicError("trailing text in function %r" % text)
    return source


# NETLIST
class Design:
    """A flat netlist of library cells with bit-parallel simulation of its logic."""

    def __init__(self, netlist_paths, top, cells):
        modules = netlist.read_verilog(netlist_paths)
        if top not in modules:
            raise LogicError("no module %s in %s" % (top, " ".join(netlist_paths)))
        self.module = modules[top]
        self.cells = cells
        self.alias = {}
        for left, right in self.module.assigns:
            self.alias[left] = right
        self.driver = {}          # net -> (instance, pin)
        self.loads = {}           # net -> [(instance, pin)]
        self.logic = []           # (instance, master) of combinational cells
        self.sources = set()      # nets with no logic driver: ports, state and macro outputs
        unknown = set()
        for name, (master, pins) in self.module.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    for position, bit in enumerate(bits):
                        self._attach(name, master, "%s[%d]" % (pin, len(bits) - 1 - position), bit, cell)
                else:
                    self._attach(name, master, pin, bits[0], cell)
            if cell["outputs"] and not cell["state"]:
                self.logic.append(name)
        if unknown:
            raise LogicError("cells without a Liberty view: %s" % " ".join(sorted(unknown)[:10]))
        for port, direction in self.module.directions.items():
            if direction == "input":
                for bit in self.module.bits(port):
                    self.sources.add(bit)
        self.functions = {}
        self._order()

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def _attach(self, name, master, pin, bit, cell):
        bit = self.net(bit)
        base = pin.split("[")[0]
        if base in cell["outputs"] or (cell["state"] and base not in cell["inputs"]) or (
                not cell["outputs"] and base not in cell["inputs"]):
            if bit in self.driver:
                raise LogicError("net %s has two drivers" % bit)
            self.driver[bit] = (name, pin)
            if cell["state"] or not cell["outputs"] or base not in cell["outputs"]:
                self.sources.add(bit)
        else:
            self.loads.setdefault(bit, []).append((name, pin))

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.net(bits[0])

    def _order(self):
        """Combinational cells in an order in which every input is computed first."""
        pending = {}
        readers = {}
        for name in self.logic:
            master, pins = self.module.instances[name]
            inputs = [self.net(pins[pin][0]) for pin in self.cells[master]["inputs"] if pins.get(pin)]
            waiting = {bit for bit in inputs if bit in self.driver and bit not in self.sources
                       and not bit.startswith("1'b")}
            pending[name] = len(waiting)
            for bit in waiting:
                readers.setdefault(bit, []).append(name)
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.module.instances[name]
            for pin in self.cells[master]["outputs"]:
                if not pins.get(pin):
                    continue
                for reader in readers.get(self.net(pins[pin][0]), []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.logic):
            raise LogicError("%d cells lie on combinational loops" % (len(self.logic) - len(order)))
        self.order = order

    def evaluate(self, master, inputs, width):
        """Outputs of one library cell (pin -> int of width patterns) for its input values."""
        mask = (1 << width) - 1
        outputs = {}
        for pin, function in self.cells[master]["outputs"].items():
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = eval(compile("lambda v, MASK: " + compile_function(function), master, "eval"))
            outputs[pin] = self.functions[key](inputs, mask)
        return outputs

    def simulate(self, values, width):
        """Propagates source values (net -> int of width patterns) through the logic."""
        mask = (1 << width) - 1
        nets = dict(values)
        nets["1'b0"] = 0
        nets["1'b1"] = mask
        for name in self.order:
            master, pins = self.module.instances[name]
            cell = self.cells[master]
            inputs = {}
            for pin in cell["inputs"]:
                bits = pins.get(pin)
                if not bits:
                    continue
                bit = self.net(bits[0])
                if bit not in nets:
                    raise LogicError("input %s of %s (%s) has no value" % (bit, name, pin))
                inputs[pin] = nets[bit]
            for pin, function in cell["outputs"].items():
                if not pins.get(pin):
                    continue
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile("lambda v, MASK: " + compile_function(function), master, "eval")
                    self.functions[key] = eval(self.functions[key])
                nets[self.net(pins[pin][0])] = self.functions[key](inputs, mask)
        return nets


# REGISTERS
def read_registers(path):
    """{RTL register bit: (instance, pin, inverted)} from the synthesis register record."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            registers[fields[0]] = (fields[2], fields[3], (fields[4] == "inverted") != FLIP)
    if not registers:
        raise LogicError("no kept registers in %s" % path)
    return registers


class Patterns:
    """Random values for every source net, set through RTL register names where given."""

    def __init__(self, design, registers, width, seed):
        self.design = design
        self.registers = registers
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        # Draw in net name order: a set of names iterates in the order of
        # Python's salted string hash, which gave each net other random
        # values in every run.
        self.values = {bit: self.random.getrandbits(width) for bit in sorted(design.sources)}
        self.register_values = {}

    def register_net(self, name):
        if name not in self.registers:
            raise LogicError("no register %s in the record" % name)
        instance, pin, inverted = self.registers[name]
        net = self.design.pin_net(instance, pin)
        if net is None:
            raise LogicError("register %s: instance %s has no pin %s in the netlist" % (name, instance, pin))
        return net, inverted

    def word(self, name, bits):
        """The register word name[0..bits-1] as a list of ints, one per bit."""
        result = []
        for index in range(bits):
            bit = "%s[%d]" % (name, index)
            if bit not in self.register_values:
                net, inverted = self.register_net(bit)
                value = self.values[net] ^ self.mask if inverted else self.values[net]
                self.register_values[bit] = value
            result.append(self.register_values[bit])
        return result

    def set_word(self, name, first, values):
        for offset, value in enumerate(values):
            bit = "%s[%d]" % (name, first + offset)
            net, inverted = self.register_net(bit)
            self.values[net] = value ^ self.mask if inverted else value
            self.register_values[bit] = value


def pattern_ints(words, width):
    """Per-pattern integers of a word given as per-bit ints."""
    result = []
    for pattern in range(width):
        value = 0
        for index, bits in enumerate(words):
            value |= ((bits >> pattern) & 1) << index
        result.append(value)
    return result


def bit_ints(values, bits):
    """Per-bit ints from per-pattern integers."""
    result = [0] * bits
    for pattern, value in enumerate(values):
        for index in range(bits):
            if (value >> index) & 1:
                result[index] |= 1 << pattern
    return result
