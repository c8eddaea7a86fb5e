#!/usr/bin/env python3
import argparse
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
        self.via_layers = {}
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
            elif block == "VIA" and words[0] == "LAYER":
                self.via_layers[name].append(words[1])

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

    held = []
    kept = []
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
        count += len(shapes) + len(vias)
        held.append(special_statement(name, connections, properties, shapes, vias))

    lines = patched.lines
    special_first, special_end = patched.sections["SPECIALNETS"]
    nets_first, nets_end = patched.sections["NETS"]
    if special_first > nets_first:
        raise SpliceError("%s: SPECIALNETS comes after NETS" % args.definition)
    output = lines[:special_first]
    output.append("SPECIALNETS %d ;" % (len(patched.statements["SPECIALNETS"]) + len(held)))
    output.extend(lines[special_first + 1:special_end])
    output.extend(held)
    output.extend(lines[special_end:nets_first])
    output.append("NETS %d ;" % len(kept))
    output.extend(kept)
    output.extend(lines[nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print("eco_splice: %d nets held as special wiring (%d rectangles and vias), %d changed nets to route"
          % (len(held), count, len(kept)))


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


def splice(args):
    technology = Technology(args.lef)
    patched = Definition(args.definition)
    routed = Definition(args.routed)
    changed = read_changed(args.changed)
    changed_set = set(changed)
    units = patched.units
    if routed.units != units:
        raise SpliceError("the routed DEF has %d units a micron, the patched one %d" % (routed.units, units))
    rules = patched.nondefault_rules()
    faults = []

    # CELLS AND PORTS
    # The scratch session marks the ports of held nets + SPECIAL, and
    # nothing else of them may differ.
    for section in ("COMPONENTS", "PINS"):
        before = {name: patched.text(start, last) for name, start, last in patched.statements[section]}
        after = {name: routed.text(start, last) for name, start, last in routed.statements[section]}
        if section == "PINS":
            after = {name: text.replace(" + SPECIAL", "", 1) if " + SPECIAL" not in before.get(name, "") else text
                     for name, text in after.items()}
        moved = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if moved:
            faults.append("the scratch session changed %d %s statements, such as %s"
                          % (len(moved), section, " ".join(moved[:3])))

    # HELD NETS
    # Every held net must come back from the route with exactly the shapes
    # that it went in with, special nets of the patched DEF included.
    routed_special = {}
    for name, start, last in routed.statements["SPECIALNETS"]:
        routed_special[name] = special_shapes(routed.words(start, last), args.routed)[1:]
    expected = {}
    for name, start, last in patched.statements["SPECIALNETS"]:
        expected[name] = special_shapes(patched.words(start, last), args.definition)[1:]
    for name, start, last in patched.statements["NETS"]:
        if name not in changed_set:
            net, connections, properties, wiring = parse_net(patched.words(start, last), args.definition)
            expected[name] = (connections, regular_shapes(name, wiring, technology, units, rules,
                                                          net_rule(properties), args.definition))
    differing = sorted(name for name in set(expected) | set(routed_special)
                       if name not in routed_special or name not in expected or
                       sorted(routed_special[name][0]) != sorted(expected[name][0]) or
                       routed_special[name][1] != expected[name][1])
    if differing:
        faults.append("%d held nets differ after the route, such as %s" % (len(differing), " ".join(differing[:5])))

    # CHANGED NETS
    metals, via_allowed = allowed_layers(technology, args.layers)
    routed_nets = {name: (start, last) for name, start, last in routed.statements["NETS"]}
    patched_nets = {name: (start, last) for name, start, last in patched.statements["NETS"]}
    replacement = {}
    vias = {}
    for name in changed:
        if name not in routed_nets or name not in patched_nets:
            faults.append("changed net %s is missing from the routed or the patched DEF" % name)
            continue
        net, connections, properties, wiring = parse_net(routed.words(*routed_nets[name]), args.routed)
        base = parse_net(patched.words(*patched_nets[name]), args.definition)
        if sorted(connections) != sorted(base[1]) or sorted(properties) != sorted(base[2]):
            faults.append("changed net %s has other pins or properties after the route" % name)
        if not wiring and len(connections) > 1:
            faults.append("changed net %s has no wiring" % name)
        for path in parse_wiring(name, wiring, args.routed):
            if path.layer not in metals and (len(path.points) > 1 or path.patches):
                faults.append("changed net %s has wire on %s" % (name, path.layer))
            for via, layer, x, y, orient in path.vias:
                beyond = [item for item in via_layers(via, technology, routed) if item not in via_allowed]
                if beyond:
                    faults.append("changed net %s has via %s on %s" % (name, via, " ".join(beyond)))
                vias[via] = vias.get(via, 0) + 1
        replacement[patched_nets[name][0]] = (patched_nets[name][1], routed.text(*routed_nets[name]))
    extra = sorted(set(routed_nets) - changed_set)
    if extra:
        faults.append("the routed DEF has regular nets that are not changed, such as %s" % " ".join(extra[:3]))

    # ROUTER DRC REPORT
    markers = drc_markers(args.drc)
    faults.extend("router DRC: %s" % " ".join(marker) for marker in markers[:5])
    if len(markers) > 5:
        faults.append("router DRC: %d markers in all" % len(markers))
    if faults:
        raise SpliceError("; ".join(faults))

    # SPLICED DEF
    output = []
    index = 0
    while index < len(patched.lines):
        if index in replacement:
            last, text = replacement[index]
            output.append(text)
            index = last + 1
        else:
            output.append(patched.lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))

    # Read back: every line but the changed nets' is the patched DEF's own.
    if outside(Definition(args.out), changed_set) != outside(patched, changed_set):
        raise SpliceError("%s differs from the patched DEF outside the changed nets" % args.out)
    print("eco_splice: %d changed nets routed on %s to %s with %s; %d held nets the same after the route; "
          "router DRC markers 0" % (len(changed), metals[0], metals[-1],
                                    ", ".join("%d %s" % (vias[via], via) for via in sorted(vias)), len(expected)))


# CHECK OF THE SPLICED DEF
# The router's check of the whole spliced layout, all wiring regular again.
def check(args):
    changed = set(read_changed(args.changed))
    markers = drc_markers(args.drc)
    touching = [marker for marker in markers
                if changed & {word[4:] for line in marker for word in line.split() if word.startswith("net:")}]
    for marker in markers[:10]:
        print("eco_splice: %s %s" % ("changed net" if marker in touching else "held nets", " ".join(marker)))
    print("eco_splice: spliced DEF has %d DRC markers, %d of them on changed nets" % (len(markers), len(touching)))
    if markers:
        raise SpliceError("the spliced DEF is not clean")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write the scratch DEF, every unchanged net as special wiring")
    command.add_argument("--def", dest="definition", required=True, help="patched DEF")
    command.add_argument("--changed", required=True, help="file of changed nets, one a line")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    command.add_argument("--def", dest="definition", required=True, help="patched DEF")
    command.add_argument("--routed", required=True, help="DEF of the scratch session after the route")
    command.add_argument("--drc", required=True, help="the router's DRC report")
    command.add_argument("--changed", required=True)
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--layers", default="M2 M4", help="lowest and highest routing layer of the changed nets")
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="judge the DRC report of the spliced DEF")
    command.add_argument("--drc", required=True)
    command.add_argument("--changed", required=True)
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "check": check}[args.command](args)
    except SpliceError as error:
        print("eco_splice: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
