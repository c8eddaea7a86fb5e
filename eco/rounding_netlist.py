#!/usr/bin/env python3
import argparse
import random
import re
import sys

import logic

TAPS = 4
SHIFTS = 8
MEAN_BITS = 19
VARIANCE_BITS = 33
SQUARE_KEPT_BITS = 37
SQUARE_TO_VARIANCE = 4          # square_p5 bit of dd[0]
LIBRARY = "_ASAP7_75t_L"
# A true-polarity operand may lie this much farther from the loop than its
# complement, in um, before an inverter beside the loop serves it instead:
# at about 0.7 ps a micron of branch wire, that is the delay of the inverter.
OPERAND_DETOUR = 15.0
INVERTERS = re.compile(r"^(INV|BUF|HB)")
# A load that makes a carry again is searched among the readers of the nets
# this many cells back from the carry, and of logic made from those alone.
REBUILT_DEPTH = 2

# Cells of one pipeline's patch: (name, master, {pin: term}, output term).
# Terms name nets of the base netlist (operand bits, configuration bits and
# the carries being replaced) or outputs of earlier cells of the patch.
MEAN_CELLS = [
    ("mean_half_low", "AO222x2", {"A1": "m0", "A2": "s0", "B1": "m1", "B2": "s1", "C1": "m2", "C2": "s2"}, "mean_half_low"),
    ("mean_half_middle", "AO222x2", {"A1": "m3", "A2": "s3", "B1": "m4", "B2": "s4", "C1": "m5", "C2": "s5"}, "mean_half_middle"),
    ("mean_half_high", "AO22x1", {"A1": "m6", "A2": "s6", "B1": "m7", "B2": "s7"}, "mean_half_high"),
    ("mean_half", "OR3x1", {"A": "mean_half_low", "B": "mean_half_middle", "C": "mean_half_high"}, "mean_half"),
    ("mean_below_low", "AO222x2", {"A1": "m0", "A2": "k1", "B1": "m1", "B2": "k2", "C1": "m2", "C2": "k3"}, "mean_below_low"),
    ("mean_below_middle", "AO222x2", {"A1": "m3", "A2": "k4", "B1": "m4", "B2": "k5", "C1": "m5", "C2": "k6"}, "mean_below_middle"),
    ("mean_below", "AO211x2", {"A1": "m6", "A2": "k7", "B": "mean_below_low", "C": "mean_below_middle"}, "mean_below"),
]
MEAN_CARRY = {"true": ("NAND2x1", {"A": "mean_half", "B": "mean_below"}),
              "inverted": ("AND2x2", {"A": "mean_half", "B": "mean_below"})}

# The variance carries sit on the variance loop behind the low sum, so their
# half term is a flat AND-OR in the fast threshold voltage.
VARIANCE_CELLS = [
    ("variance_low0", "XOR2x1", {"A": "dd0", "B": "v0"}, "l0"),
    ("variance_not_half0", "AOI22x1", {"A1": "l0", "A2": "s0", "B1": "l1", "B2": "s1"}, "variance_not_half0"),
    ("variance_not_half1", "AOI22x1", {"A1": "l2", "A2": "s2", "B1": "l3", "B2": "s3"}, "variance_not_half1"),
    ("variance_not_half2", "AOI22x1", {"A1": "l4", "A2": "s4", "B1": "l5", "B2": "s5"}, "variance_not_half2"),
    ("variance_not_half3", "AOI22x1", {"A1": "l6", "A2": "s6", "B1": "l7", "B2": "s7"}, "variance_not_half3"),
    ("variance_not_half", "AND4x1", {"A": "variance_not_half0", "B": "variance_not_half1", "C": "variance_not_half2",
                                      "D": "variance_not_half3"}, "variance_not_half"),
    ("variance_half", "INVx1", {"A": "variance_not_half"}, "variance_half"),
]
VARIANCE_CARRY0 = {"true": ("XNOR2x1", {"A": "c0", "B": "variance_not_half"}),
                   "inverted": ("XOR2x1", {"A": "c0", "B": "variance_not_half"})}
VARIANCE_CARRY1 = {"true": ("AO21x1", {"A1": "c0", "A2": "variance_half", "B": "c1"}),
                   "inverted": ("AOI21x1", {"A1": "c0", "A2": "variance_half", "B": "c1"})}
LIBRARY_FAST = "_ASAP7_75t_SL"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# RTL OF BOTH REVISIONS
def shift_mean(value, select):
    result = 0
    for step in range(SHIFTS):
        if (select >> step) & 1:
            result |= (signed(value, MEAN_BITS) >> (step + 1)) & ((1 << MEAN_BITS) - 1)
    return result


def shift_variance(value, select):
    result = 0
    for step in range(SHIFTS):
        if (select >> step) & 1:
            result |= value >> (step + 1)
    return result


def mean_carry(mean, select, mask, rounding):
    if rounding:
        half = 1 if mean & select & 0xFF else 0
        below = 1 if mean & (mask >> 1) & 0x7F else 0
        return 1 - (half & below)
    low = ((~mean & 0xFF) & mask) + 1
    return 1 if low & ~mask & 0x1FF else 0


def variance_low(variance, square, mask):
    return ((square >> SQUARE_TO_VARIANCE) & 0xFF & mask) + ((~variance & 0xFF) & mask) + 1


def variance_carry(variance, square, select, mask, rounding):
    low = variance_low(variance, square, mask)
    carry = 0
    for step in range(SHIFTS):
        if (select >> step) & 1:
            carry |= (low >> (step + 1)) & 3
    if rounding:
        half = 1 if low & select & 0xFF else 0
        carry = ((carry >> 1) | (carry & half)) << 1 | ((carry & 1) ^ half)
    return carry


def mean_next(mean, difference, select, mask, rounding):
    return mean_sum(mean, difference, select, mean_carry(mean, select, mask, rounding))


def mean_sum(mean, difference, select, carry):
    aligned = shift_mean((signed(difference, 11) * 256) & ((1 << MEAN_BITS) - 1), select)
    total = mean + (~shift_mean(mean, select) & ((1 << MEAN_BITS) - 1)) + aligned + carry
    return total & ((1 << MEAN_BITS) - 1)


def variance_next(variance, square, select, mask, rounding):
    return variance_sum(variance, square, select, variance_carry(variance, square, select, mask, rounding))


def variance_sum(variance, square, select, carry):
    scaled = square >> SQUARE_TO_VARIANCE
    total = (variance + shift_variance(scaled, select) + (~shift_variance(variance, select) & ((1 << VARIANCE_BITS) - 1))
             + carry)
    return total & ((1 << VARIANCE_BITS) - 1)


# SEARCH
class Patch:
    def __init__(self, args):
        cells = logic.read_liberty(args.lib)
        self.design = logic.Design([args.netlist], args.top, cells)
        self.registers = logic.read_registers(args.registers)
        self.width = args.patterns
        self.seed = args.seed
        self.patterns = logic.Patterns(self.design, self.registers, self.width, args.seed)
        self.mask = self.patterns.mask
        self.places, self.units = read_places(args.def_file) if args.def_file else ({}, 1000.0)
        self.values = self.design.simulate(self.patterns.values, self.width)
        self.by_value = {}
        for net, value in self.values.items():
            self.by_value.setdefault(value, []).append(net)
        self.inverters = {}
        self.also = {}

    def word(self, name, bits):
        return logic.pattern_ints(self.patterns.word(name, bits), self.width)

    def bit(self, name):
        net, inverted = self.patterns.register_net(name)
        value = self.values[net] ^ self.mask if inverted else self.values[net]
        return logic.pattern_ints([value], self.width)

    def nets(self, value):
        return self.by_value.get(value, []), self.by_value.get(value ^ self.mask, [])

    def operand(self, label, value, near):
        """A net that carries the term in true polarity, nearest to the given
        place. Where the base has only its complement near the place, an
        inverter of the patch makes it, once for every pipeline."""
        found, inverted = self.nets(value)
        found = [net for net in found if not net.startswith("1'b")]
        inverted = [net for net in inverted if not net.startswith("1'b")]
        if found:
            nearest = min(found, key=lambda net: (self.distance(net, near), net))
            if not inverted or self.distance(nearest, near) <= \
                    min(self.distance(net, near) for net in inverted) + OPERAND_DETOUR * self.units:
                return nearest
        if not inverted:
            raise logic.LogicError("%s: no net of the base netlist carries it" % label)
        name = "rounding_" + re.sub(r"[^a-z0-9]+", "_", label).strip("_")
        if name not in self.inverters:
            source = min(inverted, key=lambda net: (self.distance(net, near), net))
            self.inverters[name] = (name.replace("rounding_", "rounding_gate_", 1), "INVx1" + LIBRARY, {"A": source}, name)
        return name

    def distance(self, net, near):
        """From the place to the nearest cell on the net, where a new
        branch of its wire can start."""
        driver = self.design.driver.get(net)
        cells = [driver[0]] if driver else []
        cells += [instance for instance, _ in self.design.loads.get(net, [])]
        spans = [abs(self.places[cell][0] - near[0]) + abs(self.places[cell][1] - near[1])
                 for cell in cells if near is not None and cell in self.places]
        return min(spans) if spans else float("inf")

    def root(self, label, value):
        """The net where a carry of the base netlist is made, and its polarity."""
        found, inverted = self.nets(value)
        matching = set(found) | set(inverted)
        roots = []
        for net in sorted(matching):
            if net.startswith("1'b"):
                raise logic.LogicError("%s: the carry is constant in the base netlist" % label)
            instance, _ = self.design.driver[net]
            master, pins = self.design.module.instances[instance]
            inputs = [self.design.net(pins[pin][0]) for pin in self.design.cells[master]["inputs"] if pins.get(pin)]
            if INVERTERS.match(master) and len(inputs) == 1 and inputs[0] in matching:
                continue
            roots.append((net, "true" if net in found else "inverted"))

        # A term that only feeds the gate of another root is inside the
        # carry, not where it is made (an OR with a term that the random
        # states never set, for one).
        named = {net for net, _ in roots}
        roots = [(net, polarity) for net, polarity in roots
                 if not (self.design.loads.get(net)
                         and all(self.drives_any(instance, named - {net}) for instance, _ in self.design.loads[net]))]
        if not roots:
            raise logic.LogicError("%s: expected one net that makes the carry, found none" % label)

        # Timing repair may make the carry on a second net (a cloned gate, or
        # a load rebuilt from the carry's logic). The first net in the true
        # polarity is taken, and the cut check finds where the others are
        # made again.
        roots.sort(key=lambda root: (root[1] != "true", root[0]))
        self.also[roots[0][0]] = roots[1:]
        return roots[0]

    def drives_any(self, instance, nets):
        master, pins = self.design.module.instances[instance]
        return any(self.design.net(pins[pin][0]) in nets for pin in self.design.cells[master]["outputs"] if pins.get(pin))

    def nearest_place(self, net, near):
        driver = self.design.driver.get(net)
        cells = [driver[0]] if driver else []
        cells += [instance for instance, _ in self.design.loads.get(net, [])]
        cells = [cell for cell in cells if cell in self.places]
        if not cells or near is None:
            return None
        cell = min(cells, key=lambda cell: abs(self.places[cell][0] - near[0]) + abs(self.places[cell][1] - near[1]))
        return self.places[cell]

    def place_of(self, net):
        driver = self.design.driver.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]]
        for instance, _ in self.design.loads.get(net, []):
            if instance in self.places:
                return self.places[instance]
        return None


def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise logic.LogicError("no placed components in %s" % path)
    return places, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the base partition")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for the places of the cells")
    parser.add_argument("--registers", required=True, help="register record of the base synthesis")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="tap_group")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="the patch as database edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--anchors", help="where the patch joins each loop, for the targeted spares")
    parser.add_argument("--replace", action="append", default=[], metavar="CELL=MASTER",
                        help="build a patch cell from another library cell, for the failing case of the check")
    args = parser.parse_args()

    try:
        patch = Patch(args)
        edits, report, anchors = build(patch, dict(item.split("=", 1) for item in args.replace))
    except logic.LogicError as error:
        print("rounding_netlist: FAIL %s" % error)
        with open(args.report, "w") as handle:
            handle.write("FAIL %s\n" % error)
        return 1
    with open(args.tcl, "w") as handle:
        handle.write("# generated by eco/rounding_netlist.py from %s\n" % args.netlist)
        handle.write("\n".join(edits) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if args.anchors:
        with open(args.anchors, "w") as handle:
            handle.write("# generated by eco/rounding_netlist.py from %s: where the patch joins each loop, in um\n"
                         % args.netlist)
            for kind, tap, x, y in anchors:
                handle.write("%s %d %.3f %.3f\n" % (kind, tap, x, y))
    print("\n".join(report))
    return 0


def build(patch, replace):
    design = patch.design
    width = patch.width
    select = patch.word("u_cfg.shift_select", SHIFTS)
    mask = []
    for pattern in range(width):
        mask.append(1)
    for index in range(1, SHIFTS):
        bits = patch.bit("u_cfg.low_mask_held[%d]" % index)
        for pattern in range(width):
            mask[pattern] |= bits[pattern] << index
    select_bits = logic.bit_ints(select, SHIFTS)
    mask_bits = logic.bit_ints(mask, SHIFTS)

    cells = []          # (instance, master, {pin: net}, output net)
    rewires = []        # (load instance, pin, old net, new net)
    report = ["rounding patch of %s, %d random patterns" % (design.module.name, width)]
    cuts = {}           # (load instance, pin): (carry root, complemented)
    targets = {}        # carry root: (label, new carry, its library, cells that the patch keeps)
    tap_carries = []
    anchors = []
    for tap in range(TAPS):
        prefix = "g_tap[%d].u_pipe." % tap
        gap1_mean = patch.bit(prefix + "gap1_stage[3]")
        gap1_variance = patch.bit(prefix + "gap1_stage[5]")
        loop_mean = patch.word(prefix + "mean_stage[4]", MEAN_BITS)
        pre_mean = patch.word(prefix + "mean_pre_p3", MEAN_BITS)
        loop_variance = patch.word(prefix + "variance_stage[6]", VARIANCE_BITS)
        pre_variance = patch.word(prefix + "variance_pre_p5", VARIANCE_BITS)
        square = patch.word(prefix + "square_p5", SQUARE_KEPT_BITS)
        mean = [loop_mean[i] if gap1_mean[i] else pre_mean[i] for i in range(width)]
        variance = [loop_variance[i] if gap1_variance[i] else pre_variance[i] for i in range(width)]

        # base carries, where the patch connects
        carry_mean = logic.bit_ints([mean_carry(mean[i], select[i], mask[i], False) for i in range(width)], 1)[0]
        carry_variance = logic.bit_ints([variance_carry(variance[i], square[i], select[i], mask[i], False)
                                         for i in range(width)], 2)
        mean_root = patch.root("tap %d mean carry" % tap, carry_mean)
        carry0_root = patch.root("tap %d variance carry bit 0" % tap, carry_variance[0])
        carry1_root = patch.root("tap %d variance carry bit 1" % tap, carry_variance[1])
        near_mean = patch.place_of(mean_root[0])
        near_variance = patch.place_of(carry0_root[0])

        # operands
        terms = {}
        mean_bits = logic.bit_ints(mean, SHIFTS)
        low_bits = logic.bit_ints([variance_low(variance[i], square[i], mask[i]) for i in range(width)], SHIFTS)
        for index in range(SHIFTS):
            terms["m%d" % index] = patch.operand("tap %d mean bit %d" % (tap, index), mean_bits[index], near_mean)
            terms["s%d" % index] = patch.operand("tap %d shift select bit %d" % (tap, index), select_bits[index], near_mean)
            if index:
                terms["k%d" % index] = patch.operand("tap %d low mask bit %d" % (tap, index), mask_bits[index], near_mean)
        variance_terms = {}
        for index in range(SHIFTS):
            variance_terms["s%d" % index] = patch.operand("tap %d shift select bit %d" % (tap, index), select_bits[index], near_variance)
        for index in range(1, SHIFTS):
            variance_terms["l%d" % index] = patch.operand("tap %d variance low sum bit %d" % (tap, index),
                                                          low_bits[index], near_variance)
        variance_terms["v0"] = patch.operand("tap %d variance bit 0" % tap, logic.bit_ints(variance, 1)[0], near_variance)
        variance_terms["dd0"] = patch.operand("tap %d square bit" % tap,
                                              logic.bit_ints([(square[i] >> SQUARE_TO_VARIANCE) & 1 for i in range(width)], 1)[0],
                                              near_variance)
        variance_terms["c0"] = carry0_root[0] if carry0_root[1] == "true" else None
        variance_terms["c1"] = carry1_root[0] if carry1_root[1] == "true" else None
        if variance_terms["c0"] is None or variance_terms["c1"] is None:
            variance_terms["c0"] = patch.operand("tap %d variance carry bit 0" % tap, carry_variance[0], near_variance)
            variance_terms["c1"] = patch.operand("tap %d variance carry bit 1" % tap, carry_variance[1], near_variance)

        name = "rounding_tap%d_" % tap
        gate = "rounding_gate_tap%d_" % tap
        for cell, master, pins, output in MEAN_CELLS:
            terms[output] = name + output
            cells.append((gate + cell, master + LIBRARY, {pin: terms[term] for pin, term in pins.items()}, name + output))
        master, pins = MEAN_CARRY[mean_root[1]]
        cells.append((gate + "mean_carry", master + LIBRARY, {pin: terms[term] for pin, term in pins.items()}, name + "mean_carry"))
        for cell, master, pins, output in VARIANCE_CELLS:
            variance_terms[output] = name + output
            cells.append((gate + cell, master + LIBRARY_FAST, {pin: variance_terms[term] for pin, term in pins.items()},
                          name + output))
        for bit, table, root in ((0, VARIANCE_CARRY0, carry0_root), (1, VARIANCE_CARRY1, carry1_root)):
            master, pins = table[root[1]]
            cells.append((gate + "variance_carry%d" % bit, master + LIBRARY_FAST,
                          {pin: variance_terms[term] for pin, term in pins.items()}, name + "variance_carry%d" % bit))

        # The new carries take the base carries' loads, except loads that
        # make the other carry or a term that the patch reads.
        patch_inputs = set(terms.values()) | set(variance_terms.values())
        keep = cone(design, patch_inputs | {mean_root[0], carry0_root[0], carry1_root[0]}, stop=set())
        for root, new, label in ((mean_root[0], name + "mean_carry", "mean carry"),
                                 (carry0_root[0], name + "variance_carry0", "variance carry bit 0"),
                                 (carry1_root[0], name + "variance_carry1", "variance carry bit 1")):
            moved = 0
            for instance, pin in design.loads.get(root, []):
                if instance in keep:
                    continue
                rewires.append((instance, pin, root, new))
                cuts[(instance, pin)] = (root, False)
                moved += 1
            if not moved:
                raise logic.LogicError("tap %d: carry net %s has no load outside the carry logic" % (tap, root))
            library = LIBRARY_FAST if "variance" in new else LIBRARY
            targets[root] = ("tap %d %s %s" % (tap, label, root), new, library, keep)
        tap_carries.append((mean_root, carry0_root, carry1_root))

        # Where the patch joins each loop: the adder cells that take the new
        # carries and the nearest cell of every operand net.
        for kind, roots, near, operand_terms in (("mean", (mean_root[0],), near_mean, terms),
                                                  ("variance", (carry0_root[0], carry1_root[0]), near_variance,
                                                   variance_terms)):
            points = [patch.places[instance] for instance, _, root, _ in rewires
                      if root in roots and instance in patch.places]
            for net in sorted(set(operand_terms.values())):
                place = patch.nearest_place(net, near)
                if place is not None:
                    points.append(place)
            if not points:
                raise logic.LogicError("tap %d: the %s patch joins no placed cell" % (tap, kind))
            anchors.append((kind, tap, sum(x for x, _ in points) / len(points) / patch.units,
                            sum(y for _, y in points) / len(points) / patch.units))
        report.append("tap %d: mean carry %s (%s), variance carries %s (%s) and %s (%s)"
                      % (tap, mean_root[0], mean_root[1], carry0_root[0], carry0_root[1], carry1_root[0], carry1_root[1]))
        for root, polarity in (mean_root, carry0_root, carry1_root):
            if patch.also[root]:
                report.append("tap %d: carry %s is also made on %s" % (tap, root, " ".join(
                    "%s (%s)" % other for other in patch.also[root])))

    # CARRIES MADE AGAIN BY REPAIR
    # Timing repair may rebuild a load of a carry together with the carry's
    # last gate (an OR3 and a NAND2 as an OR2 and an OAI21), so the carry
    # reaches its loop past its net. The pins of such a load move to the new
    # carry together, and the cut check must then pass for every carry.
    cut = Cut(patch, tap_carries, cuts, select)
    roots = {root for carries in tap_carries for root, _ in carries}
    registers = cut.faults(roots)
    for root in cut.suspects(registers):
        broken = cut.faults({root})
        if not broken:
            continue
        label, new, library, keep = targets[root]
        feeding = cone(design, {design.pin_net(patch.registers[name][0], "D") for name in broken}, stop=set())
        for instance, complemented, pins in rebuilt_carry(patch, root, keep, feeding):
            target = new
            if complemented:
                target = new + "_complement"
                if not any(output == target for _, _, _, output in cells):
                    cells.append((new.replace("rounding_", "rounding_gate_", 1) + "_complement", "INVx1" + library,
                                  {"A": new}, target))
            moved = [pin for pin in pins if (instance, pin) not in cuts]
            for pin in moved:
                rewires.append((instance, pin, design.pin_net(instance, pin), target))
                cuts[(instance, pin)] = (root, complemented)
            report.append("%s is made again in %s (%s): pins %s move to %s"
                          % (label, instance, design.module.instances[instance][0], " ".join(moved), target))
        registers = cut.faults({root})
        if registers:
            raise logic.LogicError("%s also reaches register %s through gates that make it again outside its net, "
                                   "and no set of their pins can take the new carry, so this base cannot take the "
                                   "patch; %s" % (label, registers[0],
                                                  readers_of(design, root, cuts, patch.registers[registers[0]])))
    if registers and cut.faults(roots):
        raise logic.LogicError("the carries reach registers %s by other paths than the pins that move to the new "
                               "carries" % " ".join(cut.faults(roots)[:4]))

    cells = list(patch.inverters.values()) + cells
    for index, (name, master, pins, output) in enumerate(cells):
        if name in replace:
            cells[index] = (name, replace.pop(name), pins, output)
    if replace:
        raise logic.LogicError("no patch cell %s to replace" % " ".join(replace))

    # Check the patched netlist against the rounding RTL before writing it.
    removed = dead_cells(design, rewires, sorted({old for _, _, old, _ in rewires}), cells)
    check(patch, cells, rewires, removed, select, mask)
    report.append("cells added: %d" % len(cells))
    report.append("cells removed: %d (base carry logic that nothing else reads)" % len(removed))
    report.append("loads moved to the new carries: %d" % len(rewires))
    report.append("check: every register input and output port of the patched netlist equals the rounding revision's "
                  "on %d random patterns" % width)
    return tcl(cells, rewires, removed), report, anchors


def cone(design, nets, stop):
    """Instances in the fan-in cones of the given nets, up to state and ports."""
    instances = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in stop:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if not driver or net in design.sources:
            continue
        instance = driver[0]
        instances.add(instance)
        master, pins = design.module.instances[instance]
        for pin in design.cells[master]["inputs"]:
            if pins.get(pin):
                pending.append(design.net(pins[pin][0]))
    return instances


def rebuilt_carry(patch, root, keep, feeding):
    """Loads outside the carry logic that make the carry again from the nets
    of its last gates, as (instance, complemented, pins). With all those
    pins on the carry, or on its complement, a load gives the same outputs,
    and other outputs with them on the inverse."""
    design = patch.design
    near = set(nets_before(design, root, REBUILT_DEPTH)) | {root}
    found = []
    for instance in design.order:
        # Only cells that feed a register which the cut breaks are searched.
        # Gates of other pipelines read the same configuration nets, and the
        # random states can sensitize such a pin too rarely to tell it from
        # the carry (an AND5 of pipeline 2 in two states of 4096).
        if instance in keep or instance not in feeding:
            continue
        master, pins = design.module.instances[instance]
        inputs = {pin: design.net(pins[pin][0]) for pin in design.cells[master]["inputs"] if pins.get(pin)}
        side = tuple(pin for pin in sorted(inputs) if inputs[pin] in near)
        if not side or all(inputs[pin] == root for pin in side) or len(inputs) != len(design.cells[master]["inputs"]):
            continue
        values = {pin: patch.values[net] for pin, net in inputs.items()}
        before = design.evaluate(master, values, patch.width)
        for complemented in (False, True):
            carry = patch.values[root] ^ (patch.mask if complemented else 0)
            same = design.evaluate(master, dict(values, **{pin: carry for pin in side}), patch.width)
            inverse = design.evaluate(master, dict(values, **{pin: carry ^ patch.mask for pin in side}), patch.width)
            if same == before and inverse != before:
                found.append((instance, complemented, side))
                break
        else:
            # made from those nets alone, so its own loads are searched too
            if all(net in near or net.startswith("1'b") for net in inputs.values()):
                near.update(output_nets(design, instance))
    return found


def nets_before(design, net, depth):
    """Nets up to the given number of cells back from a net, short of state
    and ports, nearest first."""
    found = []
    level = [net]
    for _ in range(depth):
        following = []
        for net in level:
            driver = design.driver.get(net)
            if not driver or net in design.sources:
                continue
            master, pins = design.module.instances[driver[0]]
            for pin in design.cells[master]["inputs"]:
                if pins.get(pin):
                    source = design.net(pins[pin][0])
                    if source not in design.sources and not source.startswith("1'b") and source not in found:
                        found.append(source)
                        following.append(source)
        level = following
    return found


def output_nets(design, instance):
    master, pins = design.module.instances[instance]
    return [design.net(pins[pin][0]) for pin in design.cells[master]["outputs"] if pins.get(pin)]


class Cut:
    """The base netlist with the carries cut at the pins that move to the
    new carries and driven from random values there. Where a carry reaches
    its registers through those pins alone, the loop registers take the
    RTL's sums at those values and every other register its base value."""

    def __init__(self, patch, tap_carries, cuts, select):
        self.patch = patch
        self.tap_carries = tap_carries
        self.cuts = cuts
        self.select = select
        source = random.Random(patch.seed + 1)
        self.free = {root: source.getrandbits(patch.width) for carries in tap_carries for root, _ in carries}

    def faults(self, roots):
        """Registers whose inputs are wrong with the given carries cut."""
        patch = self.patch
        width = patch.width
        rewires = []
        sources = {}
        for (instance, pin), (root, complemented) in sorted(self.cuts.items()):
            if root in roots:
                net = "cut:%s:%d" % (root, complemented)
                sources[net] = self.free[root] ^ (patch.mask if complemented else 0)
                rewires.append((instance, pin, None, net))
        values = simulate_edited(patch, [], rewires, set(), sources)

        expected = {}
        for tap, carries in enumerate(self.tap_carries):
            prefix = "g_tap[%d].u_pipe." % tap
            carry = []
            for root, polarity in carries:
                value = self.free[root] if root in roots else patch.values[root]
                carry.append(logic.pattern_ints([value ^ patch.mask if polarity == "inverted" else value], width))
            gap1_mean = patch.bit(prefix + "gap1_stage[3]")
            gap1_variance = patch.bit(prefix + "gap1_stage[5]")
            loop_mean = patch.word(prefix + "mean_stage[4]", MEAN_BITS)
            pre_mean = patch.word(prefix + "mean_pre_p3", MEAN_BITS)
            difference = patch.word(prefix + "diff_stage[3]", 11)
            loop_variance = patch.word(prefix + "variance_stage[6]", VARIANCE_BITS)
            pre_variance = patch.word(prefix + "variance_pre_p5", VARIANCE_BITS)
            square = patch.word(prefix + "square_p5", SQUARE_KEPT_BITS)
            means = [mean_sum(loop_mean[i] if gap1_mean[i] else pre_mean[i], difference[i], self.select[i], carry[0][i])
                     for i in range(width)]
            variances = [variance_sum(loop_variance[i] if gap1_variance[i] else pre_variance[i], square[i],
                                      self.select[i], carry[2][i] << 1 | carry[1][i]) for i in range(width)]
            for index, value in enumerate(logic.bit_ints(means, MEAN_BITS)):
                expected[prefix + "mean_stage[4][%d]" % index] = value
            for index, value in enumerate(logic.bit_ints(variances, VARIANCE_BITS)):
                expected[prefix + "variance_stage[6][%d]" % index] = value

        faults = []
        for name, (instance, _, _) in sorted(patch.registers.items()):
            net = patch.design.pin_net(instance, "D")
            if net is not None and values[net] != expected.get(name, patch.values.get(net)):
                faults.append(name)
        return faults

    def suspects(self, registers):
        """The carries of the loops that hold the given registers, or every
        carry where a register outside the loops is among them."""
        roots = []
        for tap, (mean_root, carry0_root, carry1_root) in enumerate(self.tap_carries):
            prefix = "g_tap[%d].u_pipe." % tap
            if any(name.startswith(prefix + "mean_stage[4][") for name in registers):
                roots.append(mean_root[0])
            if any(name.startswith(prefix + "variance_stage[6][") for name in registers):
                roots += [carry0_root[0], carry1_root[0]]
        loop = re.compile(r"g_tap\[\d\]\.u_pipe\.(mean_stage\[4\]|variance_stage\[6\])\[")
        if any(not loop.match(name) for name in registers):
            roots = [root for carries in self.tap_carries for root, _ in carries]
        return roots


def readers_of(design, root, cuts, register):
    """Cells outside the carry logic that read the nets of its last gates,
    nearest first, among those that the register reads."""
    logic_cells = cone(design, {root}, stop=set())
    instance, _, _ = register
    read = cone(design, {design.pin_net(instance, "D")}, stop=set())
    moved = {instance for instance, _ in cuts}
    cells = []
    for net in nets_before(design, root, REBUILT_DEPTH):
        for reader, _ in design.loads.get(net, []):
            if reader in read and reader not in logic_cells and reader not in moved and reader not in cells:
                cells.append(reader)
    if not cells:
        return "no cell outside the carry logic reads the nets of its last gates"
    return "cells outside the carry logic that read the nets of its last gates: " + ", ".join(
        "%s (%s)" % (cell, design.module.instances[cell][0]) for cell in cells[:4])


def dead_cells(design, rewires, roots, cells):
    """Cells of the base that drive nothing once the carries are replaced."""
    moved = {(instance, pin) for instance, pin, _, _ in rewires}
    read = {}
    for net, loads in design.loads.items():
        read[net] = [load for load in loads if load not in moved]
    for _, _, pins, _ in cells:
        for net in pins.values():
            read.setdefault(net, []).append(("patch", ""))
    removed = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if read.get(net) or net not in design.driver or net in design.sources:
            continue
        instance = design.driver[net][0]
        if instance in removed:
            continue
        master, pins = design.module.instances[instance]
        outputs = [design.net(pins[pin][0]) for pin in design.cells[master]["outputs"] if pins.get(pin)]
        if any(read.get(output) for output in outputs):
            continue
        removed.add(instance)
        for pin in design.cells[master]["inputs"]:
            if pins.get(pin):
                source = design.net(pins[pin][0])
                read[source] = [load for load in read.get(source, []) if load[0] != instance]
                pending.append(source)
    return removed


def simulate_edited(patch, cells, rewires, removed, sources=None):
    """Net values of the base netlist with the given edits, from the same
    random states, and from the given values of nets that nothing drives."""
    design = patch.design
    width = patch.width
    module = design.module
    saved = {name: (master, dict(pins)) for name, (master, pins) in module.instances.items()}
    try:
        for instance, pin, old, new in rewires:
            master, pins = module.instances[instance]
            pins[pin] = [new]
        for name in removed:
            del module.instances[name]
        for name, master, pins, output in cells:
            cell = design.cells[master]
            out_pin = list(cell["outputs"])[0]
            module.instances[name] = (master, dict({pin: [net] for pin, net in pins.items()}, **{out_pin: [output]}))
        patched = logic.Design.__new__(logic.Design)
        patched.__dict__.update(design.__dict__)
        patched.alias = design.alias
        patched.driver = {}
        patched.loads = {}
        patched.logic = []
        patched.sources = set()
        patched.functions = {}
        for name, (master, pins) in module.instances.items():
            cell = design.cells[master]
            for pin, bits in pins.items():
                if len(bits) != 1:
                    for position, bit in enumerate(bits):
                        patched._attach(name, master, "%s[%d]" % (pin, len(bits) - 1 - position), bit, cell)
                else:
                    patched._attach(name, master, pin, bits[0], cell)
            if cell["outputs"] and not cell["state"]:
                patched.logic.append(name)
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    patched.sources.add(bit)
        patched._order()
        given = dict(patch.patterns.values)
        given.update(sources or {})
        values = patched.simulate(given, width)
    finally:
        module.instances.clear()
        module.instances.update(saved)
    return values


def check(patch, cells, rewires, removed, select, mask):
    """Simulates the patched netlist and compares it with the rounding RTL."""
    design = patch.design
    width = patch.width
    module = design.module
    values = simulate_edited(patch, cells, rewires, removed)

    expected = {}
    for tap in range(TAPS):
        prefix = "g_tap[%d].u_pipe." % tap
        gap1_mean = patch.bit(prefix + "gap1_stage[3]")
        gap1_variance = patch.bit(prefix + "gap1_stage[5]")
        loop_mean = patch.word(prefix + "mean_stage[4]", MEAN_BITS)
        pre_mean = patch.word(prefix + "mean_pre_p3", MEAN_BITS)
        difference = patch.word(prefix + "diff_stage[3]", 11)
        loop_variance = patch.word(prefix + "variance_stage[6]", VARIANCE_BITS)
        pre_variance = patch.word(prefix + "variance_pre_p5", VARIANCE_BITS)
        square = patch.word(prefix + "square_p5", SQUARE_KEPT_BITS)
        means = [mean_next(loop_mean[i] if gap1_mean[i] else pre_mean[i], difference[i], select[i], mask[i], True)
                 for i in range(width)]
        variances = [variance_next(loop_variance[i] if gap1_variance[i] else pre_variance[i], square[i], select[i],
                                   mask[i], True) for i in range(width)]
        for index, value in enumerate(logic.bit_ints(means, MEAN_BITS)):
            expected[prefix + "mean_stage[4][%d]" % index] = value
        for index, value in enumerate(logic.bit_ints(variances, VARIANCE_BITS)):
            expected[prefix + "variance_stage[6][%d]" % index] = value

    faults = []
    compared = 0
    for name, (instance, pin, inverted) in patch.registers.items():
        master, pins = module.instances[instance]
        data = pins.get("D")
        if not data:
            continue
        net = design.net(data[0])
        compared += 1
        if name in expected:
            if values[net] != expected[name]:
                faults.append("register %s differs from the rounding revision" % name)
        elif values.get(net) != patch.values.get(net):
            faults.append("register %s changed, though the rounding revision leaves it" % name)
    for port, direction in module.directions.items():
        if direction == "output":
            for bit in module.bits(port):
                net = design.net(bit)
                if net in patch.values and values.get(net) != patch.values[net]:
                    faults.append("output %s changed" % bit)
    missing = [name for name in expected if name not in patch.registers]
    if missing:
        faults.append("registers %s are not in the record" % " ".join(missing[:4]))
    if compared < 1000:
        faults.append("only %d register inputs were compared" % compared)
    if faults:
        raise logic.LogicError("the patched netlist is wrong: " + "; ".join(faults[:6]))


def tcl(cells, rewires, removed):
    lines = ["set block [ord::get_db_block]"]
    lines.append("")
    lines.append("# BASE CARRY LOGIC")
    for name in sorted(removed):
        lines.append("remove_cell {%s}" % name)
    lines.append("")
    lines.append("# NEW CELLS")
    for name, master, pins, output in cells:
        lines.append("add_cell {%s} %s {%s}" % (name, master, " ".join("%s {%s}" % item for item in sorted(pins.items()))))
        lines.append("connect_output {%s} {%s}" % (name, output))
    lines.append("")
    lines.append("# CARRY LOADS")
    for instance, pin, old, new in rewires:
        lines.append("move_load {%s} %s {%s} {%s}" % (instance, pin, old, new))
    return lines


if __name__ == "__main__":
    sys.exit(main())
