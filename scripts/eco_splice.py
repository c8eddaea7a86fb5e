#!/usr/bin/env python3
import argparse
import math
import sys


class SpliceError(Exception):
    pass


# TECHNOLOGY LEF
class Technology:
    def __init__(self, path):
        self.order = []                 # routing and cut layers, bottom up
        self.kind = {}
        self.width = {}                 # default wire width, um
        self.extension = {}             # WIREEXTENSION, um
        self.direction = {}             # preferred direction of routing layers
        self.via_layers = {}
        self.via_rectangles = {}        # via: [(layer, x1, y1, x2, y2)], um
        try:
            text = open(path).read()
        except OSError as error:
            raise SpliceError("cannot read %s: %s" % (path, error))
        self.parse(text)
        if not self.width:
            raise SpliceError("%s holds no routing layer with a width" % path)

    def parse(self, text):
        block = None
        name = None
        for raw in text.splitlines():
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        self.via_layers[name] = []
                        self.via_rectangles[name] = []
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = words[0], words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                block, name = None, None
                continue
            if block == "LAYER":
                if words[0] == "TYPE":
                    self.kind[name] = words[1]
                    if words[1] in ("ROUTING", "CUT"):
                        self.order.append(name)
                elif words[0] == "WIDTH" and words[2:] == [";"] and name not in self.width:
                    self.width[name] = float(words[1])
                elif words[0] == "WIREEXTENSION":
                    self.extension[name] = float(words[1])
                elif words[0] == "DIRECTION":
                    self.direction[name] = words[1]
            elif block == "VIA" and words[0] == "LAYER":
                self.via_layers[name].append(words[1])
            elif block == "VIA" and words[0] == "RECT" and self.via_layers[name]:
                self.via_rectangles[name].append((self.via_layers[name][-1],) + tuple(float(value)
                                                                                    for value in words[1:5]))

    def routing(self, layer):
        return self.kind.get(layer) == "ROUTING"

    def level(self, layer):
        return self.order.index(layer)


# DEF FILE
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class Definition:
    """A DEF file as lines, with the statements of its sections."""

    def __init__(self, path):
        try:
            self.lines = open(path).read().split("\n")
        except OSError as error:
            raise SpliceError("cannot read %s: %s" % (path, error))
        self.path = path
        self.sections = {}              # name: [header line, END line]
        self.units = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or line[0] == " ":
                continue
            if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                self.sections[words[0]] = [index, None]
            elif words[0] == "END" and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = index
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise SpliceError("%s has no complete %s section" % (path, name))
        if self.units is None:
            raise SpliceError("%s has no UNITS DISTANCE MICRONS" % path)
        self.statements = {name: self.split(name) for name in self.sections}

    def split(self, section):
        """The section's statements as (name, first line, last line)."""
        first, end = self.sections[section]
        found = []
        index = first + 1
        while index < end:
            words = self.lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] != "-":
                raise SpliceError("%s line %d: a %s statement does not start with '-'" % (self.path, index + 1, section))
            start = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= end:
                    raise SpliceError("%s line %d: statement without ';'" % (self.path, start + 1))
            found.append((words[1], start, index))
            index += 1
        declared = int(self.lines[first].split()[1])
        if declared != len(found):
            raise SpliceError("%s: %s declares %d statements and holds %d" % (self.path, section, declared, len(found)))
        return found

    def text(self, start, last):
        return "\n".join(self.lines[start:last + 1])

    def words(self, start, last):
        return " ".join(self.lines[start:last + 1]).split()

    def nondefault_rules(self):
        """Rule name: {layer: (width, extension)} in database units."""
        rules = {}
        for name, start, last in self.statements.get("NONDEFAULTRULES", []):
            words = self.words(start, last)
            layers = {}
            for index, word in enumerate(words):
                if word != "LAYER" or words[index - 1] != "+":
                    continue
                width = None
                extension = None
                position = index + 2
                while words[position] not in ("+", ";"):
                    if words[position] == "WIDTH":
                        width = int(words[position + 1])
                    elif words[position] == "WIREEXT":
                        extension = int(words[position + 1])
                    position += 1
                layers[words[index + 1]] = (width, extension)
            rules[name] = layers
        return rules


# REGULAR WIRING
WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def parse_net(words, where):
    """A NETS statement as name, connections, properties and wiring blocks."""
    name = words[1]
    index = 2
    connections = []
    while words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close]))
        index = close + 1
    properties = []
    wiring = []
    while index < len(words) - 1:
        if words[index] != "+":
            raise SpliceError("%s: net %s: unexpected '%s'" % (where, name, words[index]))
        position = index + 2
        while position < len(words) - 1 and words[position] != "+":
            position += 1
        if words[index + 1] in WIRING_STARTS:
            wiring.append(words[index + 1:position])
        else:
            properties.append(tuple(words[index + 1:position]))
        index = position
    return name, connections, properties, wiring


class Path:
    """One stretch of regular wiring on one layer."""

    def __init__(self, layer, taper, rule):
        self.layer = layer
        self.taper = taper
        self.rule = rule
        self.points = []                # (x, y, extension or None); None before a virtual point
        self.vias = []                  # (name, layer, x, y, orient)
        self.patches = []               # (x, y, dx1, dy1, dx2, dy2)


def point(words, index, last):
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise SpliceError("point ( %s ) not read" % " ".join(values))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y, int(values[2]) if len(values) == 3 else None), close + 1


def parse_wiring(net, blocks, where):
    paths = []
    for block in blocks:
        index = 1
        path = None
        last = None
        try:
            while index < len(block):
                word = block[index]
                if word == "NEW" or path is None:
                    index += word == "NEW"
                    path = Path(block[index], False, None)
                    index += 1
                    if block[index] == "TAPER":
                        path.taper = True
                        index += 1
                    elif block[index] == "TAPERRULE":
                        path.rule = block[index + 1]
                        index += 2
                    if block[index] == "STYLE":
                        raise SpliceError("wire STYLE is not read by this script")
                    paths.append(path)
                    last = None
                elif word == "(":
                    if path.vias:
                        raise SpliceError("wiring goes on after a via, which this script does not read")
                    last, index = point(block, index, last)
                    path.points.append(last)
                elif word == "VIRTUAL":
                    # No wire is drawn up to a virtual point, only from it.
                    last, index = point(block, index + 1, last)
                    path.points.extend([None, last])
                elif word == "MASK":
                    raise SpliceError("MASK colours are not carried into special wiring by this script")
                elif word == "RECT":
                    values = block[index + 1:index + 7]
                    if last is None or values[0] != "(" or values[5] != ")":
                        raise SpliceError("RECT not read")
                    path.patches.append((last[0], last[1]) + tuple(int(value) for value in values[1:5]))
                    index += 7
                else:
                    if last is None:
                        raise SpliceError("via %s before any point" % word)
                    orient = "N"
                    if index + 1 < len(block) and block[index + 1] in ORIENTS:
                        orient = block[index + 1]
                        index += 1
                    path.vias.append((word, path.layer, last[0], last[1], orient))
                    index += 1
        except (SpliceError, ValueError, IndexError) as error:
            raise SpliceError("%s: net %s: %s" % (where, net, str(error) or "wiring not read"))
    return paths


def path_rectangles(path, technology, units, rules, net_rule, where, net):
    """Rectangles (layer, x1, y1, x2, y2) of a regular path as DEF draws it:
    each segment extends past both ends, by half the wire width unless the
    point or the rule gives another extension."""
    if not technology.routing(path.layer):
        raise SpliceError("%s: net %s: wire on %s, which is no routing layer" % (where, net, path.layer))
    width = round(technology.width[path.layer] * units)
    extension = technology.extension.get(path.layer)
    extension = None if extension is None else round(extension * units)
    rule = path.rule or (None if path.taper else net_rule)
    if rule is not None:
        if rule not in rules:
            raise SpliceError("%s: net %s: no rule %s" % (where, net, rule))
        rule_width, rule_extension = rules[rule].get(path.layer, (None, None))
        width = width if rule_width is None else rule_width
        extension = extension if rule_extension is None else rule_extension
    if width % 2:
        raise SpliceError("%s: net %s: odd wire width %d on %s" % (where, net, width, path.layer))
    half = width // 2
    default = half if extension is None else extension
    rectangles = []
    previous = None
    for current in path.points:
        if previous is not None and current is not None:
            (x1, y1, e1), (x2, y2, e2) = previous, current
            e1 = default if e1 is None else e1
            e2 = default if e2 is None else e2
            if (x1, y1) == (x2, y2):
                raise SpliceError("%s: net %s: wire of no length at (%d %d)" % (where, net, x1, y1))
            if y1 == y2:
                if x1 > x2:
                    x1, x2, e1, e2 = x2, x1, e2, e1
                rectangles.append((path.layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
            elif x1 == x2:
                if y1 > y2:
                    y1, y2, e1, e2 = y2, y1, e2, e1
                rectangles.append((path.layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
            else:
                raise SpliceError("%s: net %s: diagonal wire" % (where, net))
        previous = current
    for x, y, dx1, dy1, dx2, dy2 in path.patches:
        rectangles.append((path.layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return rectangles


def regular_shapes(name, wiring, technology, units, rules, net_rule, where):
    """Rectangles and vias of a regular net, in the form of special_shapes."""
    shapes = []
    for path in parse_wiring(name, wiring, where):
        shapes.extend(("rect",) + rectangle
                      for rectangle in path_rectangles(path, technology, units, rules, net_rule, where, name))
        shapes.extend(("via", via, x, y, orient) for via, layer, x, y, orient in path.vias)
    return sorted(shapes)


# SPECIAL WIRING
SPECIAL_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")


def special_shapes(words, where):
    """Connections and shapes of a SPECIALNETS statement. A special wire ends
    flush with its points unless a point gives an extension."""
    try:
        return read_special(words, where)
    except (ValueError, IndexError, TypeError):
        raise SpliceError("%s: special net %s: wiring not read" % (where, words[1]))


def read_special(words, where):
    name = words[1]
    index = 2
    connections = []
    while words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close]))
        index = close + 1
    shapes = []
    inside = False
    layer = None
    last = None
    end = len(words) - 1
    while index < end:
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword in SPECIAL_STARTS:
                inside = True
                layer = None
                index += 3 if keyword == "SHIELD" else 2
            elif inside and keyword in ("SHAPE", "MASK"):
                index += 3
            elif inside and keyword == "RECT":
                values = words[index + 3:index + 11]
                if [values[0], values[3], values[4], values[7]] != ["(", ")", "(", ")"]:
                    raise SpliceError("%s: special net %s: RECT not read" % (where, name))
                x1, y1, x2, y2 = (int(values[offset]) for offset in (1, 2, 5, 6))
                shapes.append(("rect", words[index + 2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                layer = None
                index += 11
            elif inside and keyword in ("POLYGON", "VIA"):
                raise SpliceError("%s: special net %s: + %s is not read by this script" % (where, name, keyword))
            else:
                inside = False
                index += 2
                while index < end and words[index] != "+":
                    index += 1
            continue
        if not inside:
            raise SpliceError("%s: special net %s: unexpected '%s'" % (where, name, word))
        if word == "NEW" or layer is None:
            index += word == "NEW"
            layer = words[index]
            width = int(words[index + 1])
            last = None
            index += 2
        elif word == "(":
            current, index = point(words, index, last)
            x, y, extension = current[0], current[1], current[2] or 0
            if last is not None:
                if width % 2:
                    raise SpliceError("%s: special net %s: odd width %d" % (where, name, width))
                x1, y1, e1 = last
                if y1 == y:
                    (low, e_low), (high, e_high) = sorted(((x1, e1), (x, extension)))
                    shapes.append(("rect", layer, low - e_low, y - width // 2, high + e_high, y + width // 2))
                elif x1 == x:
                    (low, e_low), (high, e_high) = sorted(((y1, e1), (y, extension)))
                    shapes.append(("rect", layer, x - width // 2, low - e_low, x + width // 2, high + e_high))
                else:
                    raise SpliceError("%s: special net %s: diagonal wire" % (where, name))
            last = (x, y, extension)
        elif word == "MASK":
            index += 2
        else:
            orient = "N"
            if words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            if words[index + 1] == "DO":
                columns, rows, step_x, step_y = (int(words[index + offset]) for offset in (2, 4, 6, 7))
                shapes.extend(("via", word, last[0] + column * step_x, last[1] + row * step_y, orient)
                              for column in range(columns) for row in range(rows))
                index += 8
            else:
                shapes.append(("via", word, last[0], last[1], orient))
                index += 1
    return name, connections, sorted(shapes)


def special_statement(name, connections, properties, shapes, vias):
    """A SPECIALNETS statement that draws exactly the given shapes. The
    reader takes a via in special wiring only as a point of a path, so each
    via is a path of one point on the layer that it was written on."""
    lines = ["    - %s%s" % (name, "".join(" ( %s )" % " ".join(item) for item in connections))]
    use = [item for item in properties if item[0] == "USE"]
    if use:
        lines[0] += " + USE %s" % use[0][1]
    for layer, x1, y1, x2, y2 in shapes:
        lines.append("      + ROUTED + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
    for via, layer, x, y, orient in vias:
        lines.append("      + ROUTED %s 0 ( %d %d ) %s%s" % (layer, x, y, via, "" if orient == "N" else " " + orient))
    lines.append("      ;")
    return "\n".join(lines)


def read_changed(path):
    try:
        names = [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise SpliceError("cannot read %s: %s" % (path, error))
    if not names:
        raise SpliceError("%s lists no net" % path)
    if len(set(names)) != len(names):
        raise SpliceError("%s lists a net twice" % path)
    return names


def net_rule(properties):
    rules = [item[1] for item in properties if item[0] == "NONDEFAULTRULE"]
    return rules[0] if rules else None


# BRANCHES
# A branch net's wiring is held like any other net's. Each new pin goes on
# a scratch net to a port drawn over a stretch of the net's nearest wire on
# the route's layers, so the router brings it onto the net's own metal. The
# port stays TERMINAL_MARGIN inside its wire, clear of the vias at the
# wire's ends, and its ends lie where no other net's metal is within
# TERMINAL_CLEARANCE, because the router reads end-of-line and corner rules
# there as if the wire ended. New pins at one port share its scratch net,
# which has the port's name.
BRANCH_SUFFIX = "__branch"
TERMINAL_MARGIN = 0.054                 # um
TERMINAL_LENGTH = 0.090                 # um, shortest port
TERMINAL_STEP = 0.009                   # um, between the port ends tried
# Reach of each layer's end-of-line and corner rules, with the overhang of
# a via pad beyond the port's end, in um.
TERMINAL_CLEARANCE = {"M2": 0.045, "M3": 0.048, "M4": 0.070}
# A new via on the port must keep the cut spacing (0.034 um on V1 to V3) to
# the net's own vias on the wire, which the router reads as another net's
# in the scratch session. Centres 0.052 um apart meet it for 0.018 um cuts,
# and the router may set its via up to 0.012 um beyond the port's end.
TERMINAL_CUT_CLEARANCE = 0.066         # um, from an own via's centre to the port


def read_branches(path):
    """Net: [(instance, pin), ...] of the new pins. A file without lines
    lists no branch."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SpliceError("cannot read %s: %s" % (path, error))
    branches = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or len(words) % 2 == 0:
            raise SpliceError("%s line %d: give a net and then pairs of cell and pin" % (path, number))
        if words[0] in branches:
            raise SpliceError("%s lists net %s twice" % (path, words[0]))
        pins = [tuple(words[index:index + 2]) for index in range(1, len(words), 2)]
        if len(set(pins)) != len(pins):
            raise SpliceError("%s line %d: a pin is listed twice" % (path, number))
        branches[words[0]] = pins
    return branches


def scratch_owner(name):
    """The branch net of a scratch net's name, or None."""
    owner, marker, number = name.rpartition(BRANCH_SUFFIX)
    return owner if marker and owner and number.isdigit() else None


def port_statement(name, rectangles):
    x = min(rectangle[1] for rectangle in rectangles)
    y = min(rectangle[2] for rectangle in rectangles)
    lines = ["    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name), "      + PORT"]
    lines.extend("        + LAYER %s ( %d %d ) ( %d %d )" % (layer, x1 - x, y1 - y, x2 - x, y2 - y)
                 for layer, x1, y1, x2, y2 in rectangles)
    lines.append("        + FIXED ( %d %d ) N ;" % (x, y))
    return "\n".join(lines)


def port_rectangles(words, where):
    """The rectangles of a port statement placed N, as (layer, x1, y1, x2, y2)."""
    try:
        if "POLYGON" in words or "VIA" in words or words.count("PORT") > 1:
            raise ValueError
        for marker in ("FIXED", "PLACED"):
            if marker in words:
                place = words.index(marker)
                x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
                break
        else:
            raise ValueError
        if orient != "N":
            raise ValueError
        rectangles = []
        for index, word in enumerate(words):
            if word == "LAYER":
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
                rectangles.append((words[index + 1], x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        if not rectangles:
            raise ValueError
    except (ValueError, IndexError):
        raise SpliceError("%s: port %s is not read: rectangles placed N only" % (where, words[1]))
    return sorted(rectangles)


class CellPins:
    """Cell sizes and the centres of their pins' bounding boxes, in microns,
    from the cell LEFs."""

    def __init__(self, paths):
        self.size = {}
        self.centre = {}
        for path in paths:
            try:
                lines = open(path).read().splitlines()
            except OSError as error:
                raise SpliceError("cannot read %s: %s" % (path, error))
            macro = None
            pin = None
            box = None
            for line in lines:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    box = None
                elif pin and words[0] == "RECT":
                    values = [float(value) for value in words[-4:]]
                    box = values if box is None else [min(box[0], values[0]), min(box[1], values[1]),
                                                      max(box[2], values[2]), max(box[3], values[3])]
                elif pin and words == ["END", pin]:
                    if box is not None:
                        self.centre[(macro, pin)] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None

    def place(self, master, pin, origin, orient, units):
        """A pin's centre in database units for a cell placed at origin."""
        if (master, pin) not in self.centre or master not in self.size:
            raise SpliceError("no pin %s of cell %s in the cell LEFs" % (pin, master))
        x, y = self.centre[(master, pin)]
        width, height = self.size[master]
        flipped = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
        if orient not in flipped:
            raise SpliceError("cell orientation %s is not read by this script" % orient)
        x, y = flipped[orient]
        return origin[0] + round(x * units), origin[1] + round(y * units)


def components(definition):
    """Instance: (master, (x, y), orient) of every placed cell."""
    found = {}
    for name, start, last in definition.statements["COMPONENTS"]:
        words = definition.words(start, last)
        for marker in ("PLACED", "FIXED"):
            if marker in words:
                index = words.index(marker)
                found[name] = (words[2], (int(words[index + 2]), int(words[index + 3])), words[index + 5])
    return found


def length(rectangle):
    return max(rectangle[3] - rectangle[1], rectangle[4] - rectangle[2])


ORIENTED = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
            "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x)}


def via_metal(name, technology, definition):
    """Metal rectangles of a via about its origin, in database units."""
    if name in technology.via_rectangles:
        return [(layer,) + tuple(round(value * definition.units) for value in box)
                for layer, *box in technology.via_rectangles[name] if technology.routing(layer)]
    for via, start, last in definition.statements.get("VIAS", []):
        if via == name:
            words = definition.words(start, last)
            if "VIARULE" in words:
                raise SpliceError("via %s is generated by a rule, which this script does not draw" % name)
            return [(words[index + 1],) + tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
                    for index, word in enumerate(words)
                    if word == "RECT" and technology.routing(words[index + 1])]
    raise SpliceError("no via %s in the technology LEF or the DEF" % name)


def net_metal(name, wiring, properties, definition, technology, layers):
    """Rectangles of a regular net's metal on the given layers, its via
    pads included."""
    rules = definition.nondefault_rules()
    found = []
    for path in parse_wiring(name, wiring, definition.path):
        if path.layer in layers:
            found.extend(path_rectangles(path, technology, definition.units, rules, net_rule(properties),
                                         definition.path, name))
        for via, layer, x, y, orient in path.vias:
            for via_layer, x1, y1, x2, y2 in via_metal(via, technology, definition):
                if via_layer in layers:
                    (ax, ay), (bx, by) = ORIENTED[orient](x1, y1), ORIENTED[orient](x2, y2)
                    found.append((via_layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return sorted(set(found))


class HeldMetal:
    """Every net's metal on the route's layers, binned on a grid."""

    BIN = 1000                          # database units

    def __init__(self, definition, technology, layers, skipped):
        self.bins = {}
        for name, start, last in definition.statements["NETS"]:
            if name in skipped:
                continue
            net, connections, properties, wiring = parse_net(definition.words(start, last), definition.path)
            for rectangle in net_metal(name, wiring, properties, definition, technology, layers):
                self.add(name, rectangle)
        for name, start, last in definition.statements["SPECIALNETS"]:
            for shape in special_shapes(definition.words(start, last), definition.path)[2]:
                if shape[0] == "rect" and shape[1] in layers:
                    self.add(name, shape[1:])
                elif shape[0] == "via":
                    kind, via, x, y, orient = shape
                    try:
                        pads = via_metal(via, technology, definition)
                    except SpliceError:
                        continue        # rule vias of the grid, whose straps are drawn as wires
                    for layer, x1, y1, x2, y2 in pads:
                        if layer in layers:
                            (ax, ay), (bx, by) = ORIENTED[orient](x1, y1), ORIENTED[orient](x2, y2)
                            self.add(name, (layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))

    def add(self, name, rectangle):
        layer, x1, y1, x2, y2 = rectangle
        for column in range(x1 // self.BIN, x2 // self.BIN + 1):
            for row in range(y1 // self.BIN, y2 // self.BIN + 1):
                self.bins.setdefault((layer, column, row), []).append((name, rectangle))

    def clear(self, box, owner):
        """True where no metal but the owner's touches the box."""
        layer, x1, y1, x2, y2 = box
        for column in range(x1 // self.BIN, x2 // self.BIN + 1):
            for row in range(y1 // self.BIN, y2 // self.BIN + 1):
                for name, other in self.bins.get((layer, column, row), []):
                    if name != owner and other[1] < x2 and x1 < other[3] and other[2] < y2 and y1 < other[4]:
                        return False
        return True

    def near(self, box, reach):
        """Net: distance of its nearest metal on the box's layer, for every
        net within reach of the box."""
        layer, x1, y1, x2, y2 = box
        found = {}
        for column in range((x1 - reach) // self.BIN, (x2 + reach) // self.BIN + 1):
            for row in range((y1 - reach) // self.BIN, (y2 + reach) // self.BIN + 1):
                for name, other in self.bins.get((layer, column, row), []):
                    gap = math.hypot(max(other[1] - x2, x1 - other[3], 0), max(other[2] - y2, y1 - other[4], 0))
                    if gap <= reach and gap < found.get(name, reach + 1):
                        found[name] = gap
        return found


def stretch(name, wire, held, units, clear=True, cuts=()):
    """The longest port along a wire, TERMINAL_MARGIN inside its ends and
    TERMINAL_CUT_CLEARANCE from the centres of the net's own vias on it,
    and, unless clear is false, with its own ends clear of other nets'
    metal; or None where it would be shorter than TERMINAL_LENGTH."""
    layer, x1, y1, x2, y2 = wire
    margin = round(TERMINAL_MARGIN * units)
    step = round(TERMINAL_STEP * units)
    clearance = round(TERMINAL_CLEARANCE.get(layer, max(TERMINAL_CLEARANCE.values())) * units)
    keep = round(TERMINAL_CUT_CLEARANCE * units)
    along = x2 - x1 > y2 - y1
    low, high = (x1 + margin, x2 - margin) if along else (y1 + margin, y2 - margin)
    pieces = [[low, high]]
    for centre in sorted(x if along else y for x, y in cuts):
        last = pieces[-1]
        if centre - keep < last[1] and centre + keep > last[0]:
            pieces[-1:] = [[last[0], centre - keep], [centre + keep, last[1]]]
    best = None
    for piece_low, piece_high in pieces:
        if piece_high <= piece_low:
            continue
        edges = []
        for edge in list(range(piece_low, piece_high, step)) + [piece_high]:
            if along:
                end = (layer, edge - clearance, y1 - clearance, edge + clearance, y2 + clearance)
            else:
                end = (layer, x1 - clearance, edge - clearance, x2 + clearance, edge + clearance)
            if not clear or held.clear(end, name):
                edges.append(edge)
        if edges and (best is None or edges[-1] - edges[0] > best[1] - best[0]):
            best = (edges[0], edges[-1])
    if best is None or best[1] - best[0] < round(TERMINAL_LENGTH * units):
        return None
    if along:
        return (layer, best[0], y1, best[1], y2)
    return (layer, x1, best[0], x2, best[1])


def own_cuts(path_vias, wire, technology, definition):
    """Centres of the net's vias whose metal on the wire's layer lies on the
    wire."""
    layer, x1, y1, x2, y2 = wire
    found = []
    for via, via_layer, x, y, orient in path_vias:
        if layer in via_layers(via, technology, definition) and x1 <= x <= x2 and y1 <= y <= y2:
            found.append((x, y))
    return found


def branch_plan(definition, branches, cells, changed, technology, metals):
    """Scratch nets of every branch, as net: [(scratch net, port, new
    pins)], and the branch nets with no port clear of other nets, whose
    ports keep the margin only, or on short wires are the longest wire."""
    nets = {name: (start, last) for name, start, last in definition.statements["NETS"]}
    places = components(definition)
    held = HeldMetal(definition, technology, metals, changed)
    plan = {}
    crowded = []
    for name, new_pins in branches.items():
        if name in changed:
            raise SpliceError("net %s is listed both as changed and as a branch" % name)
        if name not in nets:
            raise SpliceError("%s has no regular net %s" % (definition.path, name))
        net, connections, properties, wiring = parse_net(definition.words(*nets[name]), definition.path)
        absent = [pin for pin in new_pins if pin not in connections]
        if absent:
            raise SpliceError("branch net %s has no pin %s" % (name, " ".join(absent[0])))
        wires = []
        vias = []
        for path in parse_wiring(name, wiring, definition.path):
            vias.extend(path.vias)
            if path.layer in metals:
                path.patches = []
                wires.extend(path_rectangles(path, technology, definition.units, definition.nondefault_rules(),
                                             net_rule(properties), definition.path, name))
        if not wires:
            raise SpliceError("branch net %s has no wire on %s" % (name, " ".join(metals)))
        cuts = {wire: own_cuts(vias, wire, technology, definition) for wire in wires}
        ports = [port for port in (stretch(name, wire, held, definition.units, cuts=cuts[wire]) for wire in wires)
                 if port]
        if not ports:
            crowded.append(name)
            ports = [port for port in (stretch(name, wire, held, definition.units, False, cuts[wire]) for wire in wires)
                     if port]
            ports = ports or [max(wires, key=lambda wire: (length(wire), wire))]

        terminals = {}
        for new_pin in new_pins:
            if new_pin[0] not in places:
                raise SpliceError("branch net %s: cell %s is not placed" % (name, new_pin[0]))
            master, origin, orient = places[new_pin[0]]
            x, y = cells.place(master, new_pin[1], origin, orient, definition.units)
            port = min(ports, key=lambda item: (max(item[1] - x, 0, x - item[3]) + max(item[2] - y, 0, y - item[4]),
                                                item))
            terminals.setdefault(port, []).append(new_pin)
        plan[name] = [("%s%s%d" % (name, BRANCH_SUFFIX, number), port, pins)
                      for number, (port, pins) in enumerate(terminals.items(), 1)]
    taken = {scratch for scratches in plan.values() for scratch, port, pins in scratches}
    taken &= set(nets) | {name for name, start, last in definition.statements["PINS"]}
    if taken:
        raise SpliceError("%s already has a net or port named %s" % (definition.path, sorted(taken)[0]))
    return plan, crowded


# HOLD
# The scratch DEF: every net but the changed ones moves to SPECIALNETS with
# its wiring as rectangles and vias of exactly the same metal.
def hold(args):
    technology = Technology(args.lef)
    patched = Definition(args.definition)
    changed = read_changed(args.changed)
    rules = patched.nondefault_rules()
    names = {name for name, start, last in patched.statements["NETS"]}
    missing = [name for name in changed if name not in names]
    if missing:
        raise SpliceError("%s has no regular net %s" % (args.definition, ", ".join(missing[:5])))
    changed = set(changed)
    branches = read_branches(args.branches) if args.branches else {}
    metals = allowed_layers(technology, args.layers)[0]
    plan, crowded = branch_plan(patched, branches, CellPins(args.cell_lef or []), changed, technology, metals) \
        if branches else ({}, [])

    held = []
    kept = []
    ports = []
    count = 0
    for name, start, last in patched.statements["NETS"]:
        net, connections, properties, wiring = parse_net(patched.words(start, last), args.definition)
        if name in changed:
            if wiring:
                raise SpliceError("changed net %s still has wiring in %s" % (name, args.definition))
            kept.append(patched.text(start, last))
            continue
        shapes = []
        vias = []
        for path in parse_wiring(name, wiring, args.definition):
            shapes.extend(path_rectangles(path, technology, patched.units, rules, net_rule(properties),
                                          args.definition, name))
            vias.extend(path.vias)
        if name in plan:
            copied = " ".join("+ %s" % " ".join(item) for item in properties if item[0] in ("USE", "NONDEFAULTRULE"))
            for scratch, port, pins in plan[name]:
                ports.append(port_statement(scratch, [port]))
                kept.append("    - %s ( PIN %s )%s %s ;" % (scratch, scratch, "".join(" ( %s )" % " ".join(pin)
                                                                                   for pin in pins), copied))
            connections = [pin for pin in connections if pin not in branches[name]]
        count += len(shapes) + len(vias)
        held.append(special_statement(name, connections, properties, shapes, vias))

    lines = patched.lines
    pins_first, pins_end = patched.sections["PINS"]
    special_first, special_end = patched.sections["SPECIALNETS"]
    nets_first, nets_end = patched.sections["NETS"]
    if not pins_end < special_first < nets_first:
        raise SpliceError("%s: sections not in the order PINS, SPECIALNETS, NETS" % args.definition)
    output = lines[:pins_first]
    output.append("PINS %d ;" % (len(patched.statements["PINS"]) + len(ports)))
    output.extend(lines[pins_first + 1:pins_end])
    output.extend(ports)
    output.extend(lines[pins_end:special_first])
    output.append("SPECIALNETS %d ;" % (len(patched.statements["SPECIALNETS"]) + len(held)))
    output.extend(lines[special_first + 1:special_end])
    output.extend(held)
    output.extend(lines[special_end:nets_first])
    output.append("NETS %d ;" % len(kept))
    output.extend(kept)
    output.extend(lines[nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    scratch_nets = sum(len(scratches) for scratches in plan.values())
    if crowded:
        print("eco_splice: %d branch nets have no port with clear ends, such as %s"
              % (len(crowded), " ".join(crowded[:5])))
    print("eco_splice: %d nets held as special wiring (%d rectangles and vias), %d changed nets to route%s"
          % (len(held), count, len(kept) - scratch_nets,
             ", %d branch nets with %d new pins on %d scratch nets" % (
                 len(plan), sum(len(pins) for pins in branches.values()), scratch_nets) if plan else ""))


# SPLICE
def allowed_layers(technology, layers):
    """Metals for wire, and the layers that vias may touch: those from the
    lowest to the highest given, and the cut and metal below, where vias
    reach the cells' pins."""
    names = layers.replace("-", " ").split()
    if len(names) != 2:
        raise SpliceError("layers '%s': give the lowest and the highest" % layers)
    for name in names:
        if not technology.routing(name):
            raise SpliceError("%s is no routing layer of the technology LEF" % name)
    low = technology.level(names[0])
    high = technology.level(names[1])
    span = technology.order[low:high + 1]
    return [layer for layer in span if technology.routing(layer)], set(span) | set(technology.order[max(low - 2, 0):low])


def via_layers(name, technology, definition):
    if name in technology.via_layers:
        return technology.via_layers[name]
    for via, start, last in definition.statements.get("VIAS", []):
        if via == name:
            words = definition.words(start, last)
            if "LAYERS" in words:
                index = words.index("LAYERS")
                return words[index + 1:index + 4]
            return sorted({words[index + 1] for index, word in enumerate(words) if word == "RECT"})
    raise SpliceError("no via %s in the technology LEF or the DEF" % name)


def drc_markers(path):
    """The markers of a router DRC report, each as its lines."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SpliceError("cannot read the DRC report: %s" % error)
    markers = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            markers.append([line.strip()])
        elif markers and line.strip().startswith(("srcs:", "bbox", "comment:")):
            markers[-1].append(line.strip())
        else:
            raise SpliceError("%s: line not read: %s" % (path, line.strip()))
    return markers


def outside(definition, names):
    """The file's lines with the statements of the given NETS left out."""
    skip = set()
    for name, start, last in definition.statements["NETS"]:
        if name in names:
            skip.update(range(start, last + 1))
    return [line for index, line in enumerate(definition.lines) if index not in skip]


def write_replaced(definition, replacement, path):
    """Writes the file with statements replaced: first line: (last line, text)."""
    output = []
    index = 0
    while index < len(definition.lines):
        if index in replacement:
            last, text = replacement[index]
            output.append(text)
            index = last + 1
        else:
            output.append(definition.lines[index])
            index += 1
    with open(path, "w") as handle:
        handle.write("\n".join(output))


def branch_wiring(name, wiring, old_metal, technology, definition, where):
    """A scratch net's wiring as one ROUTED block of single wires, vias and
    patches, and the count of wires and patches left out because they lie
    within the branch net's old metal: the router draws the port over again
    as wire, which would overlap the held wire."""
    units = definition.units
    rules = definition.nondefault_rules()

    def within(rectangle):
        layer, x1, y1, x2, y2 = rectangle
        return any(shape[0] == layer and shape[1] <= x1 and shape[2] <= y1 and x2 <= shape[3] and y2 <= shape[4]
                   for shape in old_metal)

    def text(point):
        return "( %d %d%s )" % (point[0], point[1], "" if point[2] is None else " %d" % point[2])

    items = []
    dropped = 0
    for path in parse_wiring(name, wiring, where):
        if path.taper or path.rule or None in path.points:
            raise SpliceError("%s: scratch net %s: tapers, rules and virtual points are not read" % (where, name))
        for first, second in zip(path.points, path.points[1:]):
            piece = Path(path.layer, False, None)
            piece.points = [first, second]
            if within(path_rectangles(piece, technology, units, rules, None, where, name)[0]):
                dropped += 1
            else:
                items.append([path.layer] + text(first).split() + text(second).split())
        for x, y, dx1, dy1, dx2, dy2 in path.patches:
            if within((path.layer, x + dx1, y + dy1, x + dx2, y + dy2)):
                dropped += 1
            else:
                items.append([path.layer, "(", str(x), str(y), ")", "RECT", "(", str(dx1), str(dy1), str(dx2),
                              str(dy2), ")"])
        for via, layer, x, y, orient in path.vias:
            items.append([layer, "(", str(x), str(y), ")", via] + ([] if orient == "N" else [orient]))
    block = []
    for item in items:
        block.extend((["NEW"] if block else ["ROUTED"]) + item)
    return block, dropped


def wiring_text(blocks):
    """Regular wiring blocks as DEF lines, one path a line."""
    lines = []
    for block in blocks:
        paths = [[]]
        for word in block:
            if word == "NEW":
                paths.append([])
            paths[-1].append(word)
        lines.append("      + " + " ".join(paths[0]))
        lines.extend("      " + " ".join(path) for path in paths[1:])
    return lines


def own_branch(marker, owners, metal, units):
    """True for a marker whose sources are all nets of one branch net: the
    net's held wiring and its scratch nets, or two of its scratch nets. A
    marker of one scratch net alone counts only where its box lies on the
    branch net's old metal, whose wire the splice leaves out."""
    sources = {word for line in marker if line.startswith("srcs:") for word in line.split()[1:]}
    if not sources or any(not word.startswith("net:") for word in sources):
        return False
    nets = {word[4:] for word in sources}
    if not all(net in owners for net in nets) or len({owners[net] for net in nets}) != 1:
        return False
    if len(nets) > 1:
        return True
    owner = owners[nets.pop()]
    box = marker_box(marker, units)
    return box is not None and any(shape[0] == box[0] and shape[1] <= box[1] and shape[2] <= box[2] and
                                   box[3] <= shape[3] and box[4] <= shape[4] for shape in metal.get(owner, ()))


def marker_box(marker, units):
    """A marker's box as (layer, x1, y1, x2, y2) in database units, or None."""
    for line in marker:
        words = [word for word in line.replace("(", " ").replace(")", " ").replace(",", " ").split() if word != "-"]
        if words[:2] == ["bbox", "="] and len(words) == 9 and words[6:8] == ["on", "Layer"]:
            try:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[2:6])
            except ValueError:
                return None
            return (words[8], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return None


def same_connections(routed, expected):
    """A held net's connections as the router wrote them against the patched DEF's.

    The DEF writer may give a special net's pins on several instances as one
    ( * PIN ) when they share the pin's name (the top's two queue RAMs on one
    read address bit). Such an entry stands for every expected connection to
    a pin of that name, and for at least one.
    """
    routed = list(routed)
    expected = list(expected)
    for wildcard in [item for item in routed if item[0] == "*"]:
        routed.remove(wildcard)
        if wildcard in expected:
            expected.remove(wildcard)
            continue
        matched = [item for item in expected if item[1] == wildcard[1] and item[0] not in ("*", "PIN")]
        if not matched:
            return False
        expected = [item for item in expected if item not in matched]
    return sorted(routed) == sorted(expected)


def splice(args):
    technology = Technology(args.lef)
    patched = Definition(args.definition)
    routed = Definition(args.routed)
    changed = read_changed(args.changed)
    changed_set = set(changed)
    branches = read_branches(args.branches) if args.branches else {}
    both = sorted(changed_set & set(branches))
    if both:
        raise SpliceError("net %s is listed both as changed and as a branch" % both[0])
    units = patched.units
    if routed.units != units:
        raise SpliceError("the routed DEF has %d units a micron, the patched one %d" % (routed.units, units))
    rules = patched.nondefault_rules()
    metals, via_allowed = allowed_layers(technology, args.layers)
    faults = []

    # CELLS AND PORTS
    # The scratch session marks the ports of held nets + SPECIAL, and
    # nothing else of them may differ. The scratch nets' ports are judged
    # with the held wiring below.
    terminals = {}
    for name, start, last in routed.statements["PINS"]:
        if scratch_owner(name) in branches:
            terminals[name] = port_rectangles(routed.words(start, last), args.routed)
    for section in ("COMPONENTS", "PINS"):
        before = {name: patched.text(start, last) for name, start, last in patched.statements[section]}
        after = {name: routed.text(start, last) for name, start, last in routed.statements[section]
                 if name not in terminals}
        if section == "PINS":
            after = {name: text.replace(" + SPECIAL", "", 1) if " + SPECIAL" not in before.get(name, "") else text
                     for name, text in after.items()}
        moved = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if moved:
            faults.append("the scratch session changed %d %s statements, such as %s"
                          % (len(moved), section, " ".join(moved[:3])))

    # SCRATCH NETS OF THE BRANCHES
    # Each joins its port to new pins of its branch net, and together they
    # reach every new pin once.
    routed_nets = {name: (start, last) for name, start, last in routed.statements["NETS"]}
    patched_nets = {name: (start, last) for name, start, last in patched.statements["NETS"]}
    scratches = {name: [] for name in branches}
    extra = []
    for name in sorted(routed_nets):
        if name in changed_set:
            continue
        if scratch_owner(name) in branches:
            scratches[scratch_owner(name)].append(name)
        else:
            extra.append(name)
    if extra:
        faults.append("the routed DEF has regular nets that are not changed, such as %s" % " ".join(extra[:3]))
    owners = {}
    branch_properties = {}
    for name, new_pins in branches.items():
        owners[name] = name
        if name not in patched_nets:
            faults.append("branch net %s is missing from the patched DEF" % name)
            continue
        base = parse_net(patched.words(*patched_nets[name]), args.definition)
        branch_properties[name] = sorted(item for item in base[2] if item[0] in ("USE", "NONDEFAULTRULE"))
        absent = [pin for pin in new_pins if pin not in base[1]]
        if absent:
            faults.append("branch net %s has no pin %s in the patched DEF" % (name, " ".join(absent[0])))
        reached = []
        for scratch in scratches[name]:
            owners[scratch] = name
            connections = parse_net(routed.words(*routed_nets[scratch]), args.routed)[1]
            new = [pin for pin in connections if pin in new_pins]
            if scratch not in terminals or ("PIN", scratch) not in connections or not new or \
                    len(new) + 1 != len(connections):
                faults.append("scratch net %s does not join its port to new pins of %s" % (scratch, name))
            reached.extend(new)
        if sorted(reached) != sorted(new_pins):
            faults.append("branch net %s: its scratch nets reach %d pins, and it has %d new pins"
                          % (name, len(reached), len(new_pins)))
    stray = sorted(name for name in terminals if name not in owners)
    if stray:
        faults.append("port %s of the routed DEF has no scratch net" % stray[0])

    # HELD NETS
    # Every held net must come back from the route with exactly the shapes
    # that it went in with, special nets of the patched DEF and the old
    # wiring of the branch nets included, and each port of a scratch net
    # within a wire of its branch net.
    routed_special = {}
    for name, start, last in routed.statements["SPECIALNETS"]:
        routed_special[name] = special_shapes(routed.words(start, last), args.routed)[1:]
    expected = {}
    for name, start, last in patched.statements["SPECIALNETS"]:
        expected[name] = special_shapes(patched.words(start, last), args.definition)[1:]
    for name, start, last in patched.statements["NETS"]:
        if name not in changed_set:
            net, connections, properties, wiring = parse_net(patched.words(start, last), args.definition)
            if name in branches:
                connections = [pin for pin in connections if pin not in branches[name]]
            expected[name] = (connections, regular_shapes(name, wiring, technology, units, rules,
                                                          net_rule(properties), args.definition))
    differing = sorted(name for name in set(expected) | set(routed_special)
                       if name not in routed_special or name not in expected or
                       not same_connections(routed_special[name][0], expected[name][0]) or
                       routed_special[name][1] != expected[name][1])
    if differing:
        faults.append("%d held nets differ after the route, such as %s" % (len(differing), " ".join(differing[:5])))
    metal = {}
    for name in branches:
        if name in patched_nets:
            net, connections, properties, wiring = parse_net(patched.words(*patched_nets[name]), args.definition)
            metal[name] = set(net_metal(name, wiring, properties, patched, technology, metals))
    for scratch, rectangles in sorted(terminals.items()):
        owner = scratch_owner(scratch)
        if not all(any(shape[0] == layer and shape[1] <= x1 and shape[2] <= y1 and x2 <= shape[3] and y2 <= shape[4]
                       for shape in metal.get(owner, set())) for layer, x1, y1, x2, y2 in rectangles):
            faults.append("port %s is not drawn over metal of %s" % (scratch, owner))

    # ROUTED NETS
    replacement = {}
    new_wiring = {name: [] for name in branches}
    drawn_again = 0
    vias = {}
    for name in changed + [scratch for names in scratches.values() for scratch in names]:
        if name not in routed_nets or (name in changed_set and name not in patched_nets):
            faults.append("changed net %s is missing from the routed or the patched DEF" % name)
            continue
        kind = "changed net" if name in changed_set else "scratch net"
        net, connections, properties, wiring = parse_net(routed.words(*routed_nets[name]), args.routed)
        if name in changed_set:
            base = parse_net(patched.words(*patched_nets[name]), args.definition)
            if sorted(connections) != sorted(base[1]) or sorted(properties) != sorted(base[2]):
                faults.append("changed net %s has other pins or properties after the route" % name)
        elif sorted(properties) != branch_properties.get(owners[name]):
            faults.append("scratch net %s has other properties than %s" % (name, owners[name]))
        if not wiring and len(connections) > 1:
            faults.append("%s %s has no wiring" % (kind, name))
        for path in parse_wiring(name, wiring, args.routed):
            if path.layer not in metals and (len(path.points) > 1 or path.patches):
                faults.append("%s %s has wire on %s" % (kind, name, path.layer))
            for via, layer, x, y, orient in path.vias:
                beyond = [item for item in via_layers(via, technology, routed) if item not in via_allowed]
                if beyond:
                    faults.append("%s %s has via %s on %s" % (kind, name, via, " ".join(beyond)))
                vias[via] = vias.get(via, 0) + 1
        if name in changed_set:
            replacement[patched_nets[name][0]] = (patched_nets[name][1], routed.text(*routed_nets[name]))
        else:
            block, count = branch_wiring(name, wiring, metal.get(owners[name], set()), technology, routed, args.routed)
            if block:
                new_wiring[owners[name]].append(block)
            drawn_again += count

    # A branch net keeps its statement, old wiring included, line for line,
    # and each scratch net's wiring follows as a ROUTED block of its own.
    for name in branches:
        if name not in patched_nets:
            continue
        first, last = patched_nets[name]
        lines = patched.lines[first:last + 1]
        ending = lines[-1].rstrip()
        lines[-1] = ending[:-1].rstrip()
        if not lines[-1].strip():
            lines.pop()
        replacement[first] = (last, "\n".join(lines + wiring_text(new_wiring[name]) + ["      ;"]))

    # ROUTER DRC REPORT
    # A marker between a branch net's held wiring and its own scratch nets
    # is excused: these are one net in the spliced layout, which the check
    # session then judges with every marker failing. So is a marker of a
    # scratch net alone on its branch net's old metal, where the router drew
    # the port over again and the splice keeps none of that wire.
    markers = drc_markers(args.drc)
    excused = [marker for marker in markers if own_branch(marker, owners, metal, units)]
    markers = [marker for marker in markers if marker not in excused]
    faults.extend("router DRC: %s" % " ".join(marker) for marker in markers[:5])
    if len(markers) > 5:
        faults.append("router DRC: %d markers in all" % len(markers))
    for marker in excused[:5]:
        print("eco_splice: excused, within one branch net: %s" % " ".join(marker))
    if faults:
        raise SpliceError("; ".join(faults))

    # SPLICED DEF
    write_replaced(patched, replacement, args.out)

    # Read back: every line but the routed nets' is the patched DEF's own,
    # and each branch net has its pins, properties and old wiring as before.
    spliced = Definition(args.out)
    touched = changed_set | set(branches)
    if outside(spliced, touched) != outside(patched, touched):
        raise SpliceError("%s differs from the patched DEF outside the routed nets" % args.out)
    spliced_nets = {name: (start, last) for name, start, last in spliced.statements["NETS"]}
    for name in branches:
        before = parse_net(patched.words(*patched_nets[name]), args.definition)
        after = parse_net(spliced.words(*spliced_nets[name]), args.out)
        if after[1:3] != before[1:3] or after[3] != before[3] + new_wiring[name]:
            raise SpliceError("branch net %s in %s is not its old statement with the new wiring added" % (name, args.out))
    routed_text = "%d changed nets" % len(changed)
    if args.released:
        try:
            released = [line.split()[0] for line in open(args.released) if line.strip()]
        except OSError as error:
            raise SpliceError("cannot read %s: %s" % (args.released, error))
        if not set(released) <= changed_set:
            raise SpliceError("%s lists a net that is not routed as changed" % args.released)
        routed_text += " (%d of them held nets released%s)" % (len(released), "" if not released else
                                                                ": " + " ".join(released[:10]))
    if branches:
        routed_text += " and %d branch nets (%d new pins, %d scratch nets)" % (
            len(branches), sum(len(pins) for pins in branches.values()), sum(len(names) for names in scratches.values()))
    print("eco_splice: %s routed on %s to %s with %s; %d held nets the same after the route; router DRC markers 0%s"
          % (routed_text, metals[0], metals[-1], ", ".join("%d %s" % (vias[via], via) for via in sorted(vias)),
             len(expected), "" if not branches else
             " (%d excused within one branch net); %d wires and patches of scratch nets left out as drawn over "
             "old metal" % (len(excused), drawn_again)))


# RELEASE
# Where the held wiring leaves the router no way out, a held net is routed
# again as a changed net. A marker that names a held net releases that net.
# A marker between routed nets alone, or one whose held net must stay,
# releases the nearest held net whose metal on the marker's layer lies
# within RELEASE_REACH, since the tracks over the pins or under the port
# there are what the routed nets lack. Only a net wired on the route's
# layers can go, so that no held mask changes, and the stage fails where a
# marker finds none. Each route adds nets to the released list, and the
# next route starts from the patched DEF less their wiring.
RELEASE_REACH = 0.1                     # um, three M2 tracks


def release_barrier(name, definition, nets, technology, metals, via_allowed, branches):
    """Why a net must stay held, or None where it can be routed again."""
    if name not in nets:
        if name in {special for special, start, last in definition.statements["SPECIALNETS"]}:
            return "is a special net"
        return "is no net of the patched DEF"
    if name in branches:
        return "is a branch net"
    net, connections, properties, wiring = parse_net(definition.words(*nets[name]), definition.path)
    if ("USE", "CLOCK") in properties or net_rule(properties):
        return "is a clock net"
    if not wiring:
        return "is not routed"
    wires = set()
    vias = set()
    for path in parse_wiring(name, wiring, definition.path):
        if path.layer not in metals and (len(path.points) > 1 or path.patches):
            wires.add(path.layer)
        vias.update(via for via, layer, x, y, orient in path.vias
                    if not set(via_layers(via, technology, definition)) <= via_allowed)
    if wires or vias:
        return "has " + " and ".join(text for text in ("wire on " + " ".join(sorted(wires)) if wires else "",
                                                        "via " + " ".join(sorted(vias)) if vias else "") if text)
    return None


def near_layers(layer, technology, metals):
    """The route's metals on which held wiring can crowd a marker: its own
    layer, the metals next to a cut, and the lowest metal for a marker on
    the pins below it."""
    if layer not in technology.order:
        return []
    if layer in metals:
        return [layer]
    level = technology.level(layer)
    if level < technology.level(metals[0]):
        return [metals[0]]
    return [metal for metal in metals if abs(technology.level(metal) - level) == 1]


def marker_text(marker):
    box = marker_box(marker, 1000)
    kind = marker[0].split(":", 1)[1].strip()
    sources = [word[4:] if word.startswith("net:") else word for line in marker if line.startswith("srcs:")
               for word in line.split()[1:]]
    where = "" if box is None else " on %s at (%.3f, %.3f)" % (box[0], box[1] / 1000, box[2] / 1000)
    return "%s%s %s %s" % (kind, where, "of" if len(sources) == 1 else "between", " and ".join(sources))


def release(args):
    technology = Technology(args.lef)
    patched = Definition(args.definition)
    changed = read_changed(args.changed)
    branches = read_branches(args.branches) if args.branches else {}
    metals, via_allowed = allowed_layers(technology, args.layers)
    units = patched.units
    nets = {name: (start, last) for name, start, last in patched.statements["NETS"]}
    try:
        lines = [line for line in open(args.released).read().splitlines() if line.strip()]
    except OSError as error:
        raise SpliceError("cannot read %s: %s" % (args.released, error))
    released = [line.split()[0] for line in lines]
    wrong = [name for name in released if name not in nets or name in changed or name in branches]
    if wrong or len(set(released)) != len(released):
        raise SpliceError("%s lists a net twice, or one that is changed, a branch or no regular net, such as %s"
                          % (args.released, (wrong or released)[0]))

    # MARKERS OF THE LAST ROUTE
    if args.drc:
        routed = set(changed) | set(released)
        markers = drc_markers(args.drc)
        owners = {name: name for name in branches}
        for marker in markers:
            for line in marker:
                if line.startswith("srcs:"):
                    owners.update((word[4:], scratch_owner(word[4:])) for word in line.split()[1:]
                                  if word.startswith("net:") and scratch_owner(word[4:]) in branches)
        metal = {}
        for name in branches:
            if name in nets:
                net, connections, properties, wiring = parse_net(patched.words(*nets[name]), args.definition)
                metal[name] = set(net_metal(name, wiring, properties, patched, technology, metals))
        remaining = [marker for marker in markers if not own_branch(marker, owners, metal, units)]
        print("eco_splice: route %d left %d router markers, %d of them within one branch net"
              % (args.routes, len(markers), len(markers) - len(remaining)))
        if remaining and args.routes >= args.max_routes:
            raise SpliceError("%d router markers remain after %d routes, such as %s"
                              % (len(remaining), args.routes, marker_text(remaining[0])))
        held = HeldMetal(patched, technology, metals, routed) if remaining else None
        reach = round(RELEASE_REACH * units)
        refused = []
        chosen = {}
        for marker in remaining:
            sources = [word for line in marker if line.startswith("srcs:") for word in line.split()[1:]]
            named = [word[4:] for word in sources if word.startswith("net:") and word[4:] not in routed and
                     scratch_owner(word[4:]) not in branches]
            box = marker_box(marker, units)
            if not sources or any(not word.startswith("net:") for word in sources) or box is None:
                refused.append("%s: a source or box that is not read" % " ".join(marker))
                continue
            barriers = {name: release_barrier(name, patched, nets, technology, metals, via_allowed, branches)
                        for name in named}
            free = [name for name in named if barriers[name] is None]
            for name in free:
                chosen.setdefault(name, "%s, named by the marker" % marker_text(marker))
            if free:
                continue
            distances = {}
            for layer in near_layers(box[0], technology, metals):
                for name, gap in held.near((layer,) + box[1:], reach).items():
                    distances[name] = min(gap, distances.get(name, gap))
            order = sorted(distances, key=lambda name: (distances[name], name))
            for name in order:
                if name not in barriers:
                    barriers[name] = release_barrier(name, patched, nets, technology, metals, via_allowed, branches)
                if barriers[name] is None:
                    chosen.setdefault(name, "%s, %.3f um from the marker%s" % (
                        marker_text(marker), distances[name] / units,
                        "".join(", where held net %s %s" % (held_name, barriers[held_name]) for held_name in named)))
                    break
            else:
                refused.append("%s: %sno held net within %.3f um can be released%s" % (
                    marker_text(marker), "".join("held net %s %s, " % (name, barriers[name]) for name in named),
                    RELEASE_REACH, "" if not order else " (%s)" % ", ".join(
                        "%s %s" % (name, barriers[name]) for name in order[:4] if name not in named)))
        if refused:
            raise SpliceError("route %d: %d router markers that no release can clear: %s"
                              % (args.routes, len(refused), "; ".join(refused[:5])))
        for name in sorted(chosen):
            lines.append("%s after route %d: %s" % (name, args.routes, chosen[name]))
            released.append(name)
            print("eco_splice: released %s after route %d: %s" % (name, args.routes, chosen[name]))

    # PATCHED DEF LESS THE RELEASED WIRING
    replacement = {}
    for name in released:
        start, last = nets[name]
        net, connections, properties, wiring = parse_net(patched.words(start, last), args.definition)
        replacement[start] = (last, "    - %s%s%s ;" % (name, "".join(" ( %s )" % " ".join(item) for item in connections),
                                                        "".join(" + %s" % " ".join(item) for item in properties)))
    write_replaced(patched, replacement, args.out)
    written = Definition(args.out)
    if outside(written, set(released)) != outside(patched, set(released)):
        raise SpliceError("%s differs from the patched DEF outside the released nets" % args.out)
    written_nets = {name: (start, last) for name, start, last in written.statements["NETS"]}
    for name in released:
        before = parse_net(patched.words(*nets[name]), args.definition)
        after = parse_net(written.words(*written_nets[name]), args.out)
        if after[1:3] != before[1:3] or after[3]:
            raise SpliceError("released net %s in %s is not its old statement less its wiring" % (name, args.out))
    with open(args.out_changed, "w") as handle:
        handle.write("".join("%s\n" % name for name in changed + released))
    with open(args.released, "w") as handle:
        handle.write("".join("%s\n" % line for line in lines))
    print("eco_splice: %d changed nets and %d released held nets to route" % (len(changed), len(released)))


# TRIM
# The router draws each port over again as wire from where it lands, and a
# later round that lands elsewhere can leave a stretch of that wire joined
# to the net by the port alone. The trimmed DEF leaves out every wire and
# patch of a scratch net that lies within its own port, so the route's
# wiring check reads the scratch nets as the splice joins them. Wire on the
# branch net's old metal beyond the port stays: in the scratch layout it is
# what joins a landing there to the port.
def trim(args):
    routed = Definition(args.routed)
    branches = read_branches(args.branches) if args.branches else {}
    technology = Technology(args.lef)
    ports = {}
    for name, start, last in routed.statements["PINS"]:
        if scratch_owner(name) in branches:
            ports[name] = set(port_rectangles(routed.words(start, last), args.routed))

    replacement = {}
    dropped = 0
    for name, start, last in routed.statements["NETS"]:
        if scratch_owner(name) not in branches:
            continue
        if name not in ports:
            raise SpliceError("scratch net %s has no port in %s" % (name, args.routed))
        net, connections, properties, wiring = parse_net(routed.words(start, last), args.routed)
        block, count = branch_wiring(name, wiring, ports[name], technology, routed, args.routed)
        if not count:
            continue
        head = "    - %s%s%s" % (name, "".join(" ( %s )" % " ".join(item) for item in connections),
                                 "".join(" + %s" % " ".join(item) for item in properties))
        replacement[start] = (last, "\n".join([head] + wiring_text([block] if block else []) + ["      ;"]))
        dropped += count

    write_replaced(routed, replacement, args.out)
    names = {name for name, start, last in routed.statements["NETS"] if start in replacement}
    if outside(Definition(args.out), names) != outside(routed, names):
        raise SpliceError("%s differs from the routed DEF outside the trimmed scratch nets" % args.out)
    print("eco_splice: %d wires and patches within their ports left out of %d scratch nets" % (dropped, len(replacement)))


# CHECK OF THE SPLICED DEF
# The router's check of the whole spliced layout, all wiring regular again.
def check(args):
    changed = set(read_changed(args.changed))
    if args.branches:
        changed |= set(read_branches(args.branches))
    markers = drc_markers(args.drc)
    touching = [marker for marker in markers
                if changed & {word[4:] for line in marker for word in line.split() if word.startswith("net:")}]
    for marker in markers[:10]:
        print("eco_splice: %s %s" % ("routed net" if marker in touching else "held nets", " ".join(marker)))
    print("eco_splice: spliced DEF has %d DRC markers, %d of them on changed or branch nets" % (len(markers), len(touching)))
    if markers:
        raise SpliceError("the spliced DEF is not clean")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write the scratch DEF, every unchanged net as special wiring")
    command.add_argument("--def", dest="definition", required=True, help="patched DEF")
    command.add_argument("--changed", required=True, help="file of changed nets, one a line")
    command.add_argument("--branches", help="file of branch nets, each with its new pins")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--cell-lef", action="append", help="cell and macro LEFs, for the pins of branch nets")
    command.add_argument("--layers", default="M2 M4", help="lowest and highest routing layer of the changed nets")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    command.add_argument("--def", dest="definition", required=True, help="patched DEF")
    command.add_argument("--routed", required=True, help="DEF of the scratch session after the route")
    command.add_argument("--drc", required=True, help="the router's DRC report")
    command.add_argument("--changed", required=True)
    command.add_argument("--released", help="held nets released to be routed again, one a line")
    command.add_argument("--branches", help="file of branch nets, each with its new pins")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--layers", default="M2 M4", help="lowest and highest routing layer of the changed nets")
    command.add_argument("--out", required=True)
    command = commands.add_parser("release", help="route held nets again where the last route left markers")
    command.add_argument("--def", dest="definition", required=True, help="patched DEF")
    command.add_argument("--changed", required=True)
    command.add_argument("--branches", help="file of branch nets, each with its new pins")
    command.add_argument("--released", required=True, help="released nets, one a line, read and written")
    command.add_argument("--drc", help="the router's DRC report of the last route")
    command.add_argument("--routes", type=int, default=0, help="routes made so far")
    command.add_argument("--max-routes", type=int, required=True, help="routes allowed in all")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--layers", default="M2 M4", help="lowest and highest routing layer of the changed nets")
    command.add_argument("--out", required=True, help="patched DEF less the released nets' wiring")
    command.add_argument("--out-changed", required=True, help="changed and released nets, one a line")
    command = commands.add_parser("trim", help="leave out the wiring that scratch nets draw within their ports")
    command.add_argument("--routed", required=True, help="DEF of the scratch session after the route")
    command.add_argument("--branches", help="file of branch nets, each with its new pins")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="judge the DRC report of the spliced DEF")
    command.add_argument("--drc", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--branches")
    args = parser.parse_args()
    try:
        {"hold": hold, "release": release, "splice": splice, "trim": trim, "check": check}[args.command](args)
    except SpliceError as error:
        print("eco_splice: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
