#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys

import logic

HELD = "u_cand_queue.held_q"
HELD_BITS = 9
READ_WORD = "u_axil.read_word_q"
READ_WORD_BITS = 14
WORD_STATUS = 1
READ_DATA = "u_axil.axi_rdata[2]"
SPARE_PREFIX = "spare_"
TIE_NET = re.compile(r"^spare_.*_tie_low_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LIBRARY = "_ASAP7_75t_L"

# The zero test of the occupancy count, on the complements of its nine bits
# (the register outputs are QN): names, function, inputs by term.
EMPTY_CELLS = [
    ("low01", "AND2x2", {"A": "not0", "B": "not1"}),
    ("low23", "AND2x2", {"A": "not2", "B": "not3"}),
    ("high45", "AND2x2", {"A": "not4", "B": "not5"}),
    ("high67", "AND2x2", {"A": "not6", "B": "not7"}),
    ("low_any", "NAND2x1", {"A": "low01", "B": "low23"}),
    ("high_any", "NAND2x1", {"A": "high45", "B": "high67"}),
    ("none07", "NOR2x1", {"A": "low_any", "B": "high_any"}),
    ("empty", "AND2x2", {"A": "none07", "B": "not8"}),
]
REPEATER = "BUFx2"
# The STATUS term joins the read data where that bit's value is formed,
# as sel & empty | value, on an AO22 with the value on both B pins.
JOIN = "AO22x1"
# The join net loses loads, so it is routed again in full on M2 to M4. A
# net whose wiring reaches M5 cannot be, because those layers are frozen.
UPPER_WIRING = re.compile(r"\b(?:M[5-9] \(|VIA[4-8][5-9](?!\d))")


class PatchError(Exception):
    pass


def read_components(path):
    """{instance: (master, x, y)} in microns, and the DEF's units."""
    units = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not units or not components:
        raise PatchError("no units or no placed components in %s" % path)
    return {name: (master, x / units, y / units) for name, (master, x, y) in components.items()}


def read_upper_nets(path):
    """Nets whose wiring in the DEF reaches M5 or above."""
    upper = set()
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
            if name and UPPER_WIRING.search(line):
                upper.add(name)
    return upper


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Netlist:
    def __init__(self, args):
        cells = logic.read_liberty(args.lib)
        self.design = logic.Design(args.netlist, "torus_nme", cells)
        self.registers = logic.read_registers(args.registers)
        self.components = read_components(args.defs)
        self.upper_nets = read_upper_nets(args.defs)
        self.width = args.patterns

    def position(self, instance):
        if instance not in self.components:
            raise PatchError("cell %s is not placed in the DEF" % instance)
        return self.components[instance][1:]

    def net_position(self, net):
        """Where a net's driver stands."""
        if net not in self.design.driver:
            raise PatchError("net %s has no driver" % net)
        return self.position(self.design.driver[net][0])

    def is_free_spare(self, instance):
        master, pins = self.design.module.instances[instance]
        cell = self.design.cells[master]
        for pin in cell["inputs"]:
            bits = pins.get(pin)
            if not bits or not TIE_NET.match(self.design.net(bits[0])):
                return False
        for pin in cell["outputs"]:
            if pins.get(pin):
                return False
        return True


# PATTERNS
# Random register values, biased so that the rare cases are exercised: the
# read address at STATUS or one bit away from it in half the patterns, an
# empty queue in a third, and a read about to be answered in two of five.
def make_patterns(netlist, seed):
    patterns = logic.Patterns(netlist.design, netlist.registers, netlist.width, seed)
    choice = random.Random(seed + 1)
    words = []
    counts = []
    for index in range(netlist.width):
        kind = index % 4
        if kind == 0:
            words.append(WORD_STATUS)
        elif kind == 1:
            words.append(WORD_STATUS ^ (1 << choice.randrange(READ_WORD_BITS)))
        else:
            words.append(choice.getrandbits(READ_WORD_BITS))
        counts.append(0 if index % 3 == 0 else choice.getrandbits(HELD_BITS))
    patterns.set_word(READ_WORD, 0, logic.bit_ints(words, READ_WORD_BITS))
    patterns.set_word(HELD, 0, logic.bit_ints(counts, HELD_BITS))
    reading = sum(1 << index for index in range(netlist.width) if index % 5 < 2)
    for name, value in (("host_wait_q", 0), ("axi_bvalid", 0), ("axi_rvalid", 0), ("ar_held_q", 1)):
        net, inverted = patterns.register_net("u_axil." + name)
        forced = patterns.mask if value else 0
        patterns.values[net] = (patterns.values[net] & ~reading) | ((forced ^ (patterns.mask if inverted else 0)) & reading)
    return patterns


def register_value(patterns, name):
    net, inverted = patterns.register_net(name)
    value = patterns.values[net]
    return value ^ patterns.mask if inverted else value


# FUNCTIONS OF THE CHANGE
def references(netlist, patterns):
    mask = patterns.mask
    held = patterns.word(HELD, HELD_BITS)
    empty = mask
    for bit in held:
        empty &= bit ^ mask
    words = logic.pattern_ints(patterns.word(READ_WORD, READ_WORD_BITS), netlist.width)
    select = sum(1 << index for index, word in enumerate(words) if word == WORD_STATUS)
    value = {name: register_value(patterns, "u_axil." + name)
             for name in ("host_wait_q", "axi_bvalid", "axi_rvalid", "ar_held_q", "aw_held_q", "w_held_q")}
    idle = (value["host_wait_q"] | value["axi_bvalid"] | value["axi_rvalid"]) ^ mask
    do_write = idle & value["aw_held_q"] & value["w_held_q"]
    do_read = idle & value["ar_held_q"] & (do_write ^ mask)
    return empty, select, do_read


def complement_terms(netlist, patterns):
    """The nets that carry the complement of each occupancy bit."""
    terms = {}
    for index in range(HELD_BITS):
        net, inverted = patterns.register_net("%s[%d]" % (HELD, index))
        if not inverted:
            raise PatchError("register %s[%d] is held in true polarity (%s): the patch takes the complement" %
                             (HELD, index, net))
        terms["not%d" % index] = net
    return terms


def find_select(netlist, nets, select):
    """Nets that carry read_word_q == STATUS, driven by logic."""
    if select == 0 or select == (1 << netlist.width) - 1:
        raise PatchError("the patterns do not exercise the STATUS select")
    found = [net for net, value in nets.items()
             if value == select and net in netlist.design.driver and net not in netlist.design.sources]
    if not found:
        raise PatchError("no net of the read decode carries read_word_q == STATUS")
    return sorted(found)


def data_cone(netlist, data_net, depth):
    """Logic cells in the fan-in of the read data register's D, by depth."""
    design = netlist.design
    levels = {}
    frontier = [(data_net, 0)]
    while frontier:
        net, level = frontier.pop()
        if net in design.sources or net not in design.driver or level > depth:
            continue
        instance = design.driver[net][0]
        if instance in levels and levels[instance] <= level:
            continue
        levels[instance] = level
        master, pins = design.module.instances[instance]
        for pin in design.cells[master]["inputs"]:
            if pins.get(pin):
                frontier.append((design.net(pins[pin][0]), level + 1))
    return levels


def simulate_cone(netlist, nets, cone, moved, new_value):
    """The cone again with the pins in moved reading new_value."""
    design = netlist.design
    mask = (1 << netlist.width) - 1
    values = dict(nets)
    for instance in design.order:
        if instance not in cone:
            continue
        master, pins = design.module.instances[instance]
        inputs = {}
        for pin in design.cells[master]["inputs"]:
            if pins.get(pin):
                inputs[pin] = new_value if (instance, pin) in moved else values[design.net(pins[pin][0])]
        for pin, value in design.evaluate(master, inputs, netlist.width).items():
            if pins.get(pin):
                values[design.net(pins[pin][0])] = value & mask
    return values


def find_join(netlist, nets, data_net, expected, term, depth):
    """The nearest net to D, wired below M5, whose loads in the cone, once fed value | term, give the expected D."""
    design = netlist.design
    cone = data_cone(netlist, data_net, depth)
    candidates = []
    for instance, level in cone.items():
        master, pins = design.module.instances[instance]
        for pin in design.cells[master]["outputs"]:
            if pins.get(pin):
                candidates.append((level, design.net(pins[pin][0]), instance))
    for level, net, driver in sorted(candidates):
        moved = {(instance, pin) for instance, pin in design.loads.get(net, []) if instance in cone}
        if not moved or net in netlist.upper_nets:
            continue
        values = simulate_cone(netlist, nets, cone, moved, nets[net] | term)
        if values[data_net] == expected:
            return net, sorted(moved), level
    raise PatchError("no net in the fan-in of %s that stays on M2 to M4 takes the STATUS term" % READ_DATA)


# SPARES
class Spares:
    def __init__(self, netlist, reach, taken):
        self.netlist = netlist
        self.reach = reach
        self.free = {}
        for instance, (master, pins) in netlist.design.module.instances.items():
            if not instance.startswith(SPARE_PREFIX) or instance in taken:
                continue
            if master not in netlist.design.cells or not netlist.design.cells[master]["outputs"]:
                continue
            if netlist.is_free_spare(instance):
                self.free.setdefault(master, []).append(instance)

    def take(self, function, target, role):
        master = function + LIBRARY
        best = None
        for instance in self.free.get(master, []):
            gap = distance(self.netlist.position(instance), target)
            if best is None or (gap, instance) < best:
                best = (gap, instance)
        if best is None:
            raise PatchError("no free %s spare is left for %s" % (master, role))
        if best[0] > self.reach:
            raise PatchError("the nearest free %s spare for %s (%s) stands %.1f um from its place, beyond the reach of %.1f um" %
                             (master, role, best[1], best[0], self.reach))
        self.free[master].remove(best[1])
        return best[1], best[0]


def plan(args):
    netlist = Netlist(args)
    design = netlist.design
    patterns = make_patterns(netlist, args.seed)
    nets = design.simulate(patterns.values, netlist.width)
    empty, select, do_read = references(netlist, patterns)
    terms = complement_terms(netlist, patterns)

    data_instance, data_pin, _ = netlist.registers[READ_DATA] if READ_DATA in netlist.registers else (None, None, None)
    if data_instance is None:
        raise PatchError("no register %s in the record" % READ_DATA)
    data_net = design.pin_net(data_instance, "D")
    if data_net is None:
        raise PatchError("register %s has no D pin in the netlist" % READ_DATA)
    term = do_read & select & empty
    if term == 0:
        raise PatchError("the patterns never read STATUS with an empty queue")
    expected = nets[data_net] | term
    join_net, moved, level = find_join(netlist, nets, data_net, expected, select & empty, args.depth)
    join_load = centroid([netlist.position(instance) for instance, _ in moved])

    selects = find_select(netlist, nets, select)
    select_net = min(selects, key=lambda net: (distance(netlist.net_position(net), join_load), net))

    # Zero test beside the count, each gate at the middle of what it joins.
    spares = Spares(netlist, args.reach, set(args.taken))
    places = {name: netlist.net_position(net) for name, net in terms.items()}
    chosen = []
    term_nets = dict(terms)
    for name, function, pins in EMPTY_CELLS:
        target = centroid([places[source] for source in pins.values()])
        spare, gap = spares.take(function, target, "the zero test's " + name)
        places[name] = netlist.position(spare)
        term_nets[name] = "status_empty_" + name if name != "empty" else "status_empty"
        chosen.append((spare, name, {pin: term_nets[source] for pin, source in pins.items()}, term_nets[name], gap))

    # Repeaters on the way to the read data, evenly spaced.
    start = places["empty"]
    span = distance(start, join_load)
    count = max(0, math.ceil(span / args.segment) - 1)
    previous = "status_empty"
    for index in range(count):
        share = (index + 1) / (count + 1)
        target = (start[0] + share * (join_load[0] - start[0]), start[1] + share * (join_load[1] - start[1]))
        spare, gap = spares.take(REPEATER, target, "repeater %d" % index)
        output = "status_empty_repeat%d" % index
        chosen.append((spare, "repeat%d" % index, {"A": previous}, output, gap))
        previous = output

    join_output = "status_read_bit2"
    spare, gap = spares.take(JOIN, join_load, "the read data join")
    chosen.append((spare, "join", {"A1": select_net, "A2": previous, "B1": join_net, "B2": join_net}, join_output, gap))

    check(netlist, nets, data_net, expected, chosen, moved, join_output)
    return netlist, {
        "terms": terms, "select": select_net, "selects": selects, "join": join_net, "level": level, "moved": moved,
        "chosen": chosen, "span": span, "term_count": bin(term).count("1"), "data_net": data_net,
    }


def check(netlist, nets, data_net, expected, chosen, moved, join_output):
    """The patch as taken, simulated: D must come out as expected."""
    design = netlist.design
    values = dict(nets)
    for spare, _, pins, output, _ in chosen:
        master = design.module.instances[spare][0]
        inputs = {pin: values[net] for pin, net in pins.items()}
        outputs = design.evaluate(master, inputs, netlist.width)
        if len(outputs) != 1:
            raise PatchError("spare %s has %d outputs" % (spare, len(outputs)))
        values[output] = list(outputs.values())[0] & ((1 << netlist.width) - 1)
    cone = data_cone(netlist, data_net, 1000)
    result = simulate_cone(netlist, nets, cone, set(moved), values[join_output])
    if result[data_net] != expected:
        raise PatchError("the patched netlist is wrong: %s D differs from the STATUS read in %d patterns" %
                         (READ_DATA, bin(result[data_net] ^ expected).count("1")))


def write(netlist, result, args):
    lines = ["# generated by eco/status_netlist.py from %s" % " ".join(args.netlist), "", "# SPARES TAKEN"]
    for spare, name, pins, output, _ in result["chosen"]:
        pin_list = " ".join("%s {%s}" % (pin, net) for pin, net in pins.items())
        lines.append("use_spare {%s} {status_%s} {%s} {%s}" % (spare, name, pin_list, output))
    lines += ["", "# READ DATA LOADS"]
    for instance, pin in result["moved"]:
        lines.append("move_load {%s} %s {%s} {status_read_bit2}" % (instance, pin, result["join"]))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = ["status patch on %s" % " ".join(args.netlist), ""]
    report.append("occupancy complements: " + " ".join("%s=%s" % item for item in sorted(result["terms"].items())))
    report.append("STATUS select: %s (of %d nets that carry it)" % (result["select"], len(result["selects"])))
    report.append("read data bit 2: %s, %d levels before %s D (%s), loads moved: %s" % (
        result["join"], result["level"], READ_DATA, result["data_net"],
        " ".join("%s/%s" % load for load in result["moved"])))
    report.append("span from the zero test to the join: %.1f um" % result["span"])
    report.append("")
    report.append("%-14s %-30s %-22s %8s %8s %10s" % ("role", "spare", "master", "x", "y", "from place"))
    for spare, name, _, _, gap in result["chosen"]:
        master, x, y = netlist.components[spare]
        report.append("%-14s %-30s %-22s %8.2f %8.2f %10.2f" % (name, spare, master, x, y, gap))
    report.append("")
    report.append("spares used %d" % len(result["chosen"]))
    report.append("PASS the patched read data equals the STATUS read with EMPTY in %d of %d patterns that read it" %
                  (result["term_count"], args.patterns))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="Gate-level change of the released top for STATUS.EMPTY, on its spare cells.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--def", dest="defs", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="um from a gate's place to its spare, at most")
    parser.add_argument("--segment", type=float, default=70.0, help="um of wire between repeaters, at most")
    parser.add_argument("--depth", type=int, default=8, help="levels of the read data's fan-in searched")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taken", action="append", default=[], help="a spare to leave alone")
    args = parser.parse_args()
    try:
        netlist, result = plan(args)
        write(netlist, result, args)
    except (PatchError, logic.LogicError) as error:
        with open(args.report, "w") as handle:
            handle.write("FAIL %s\n" % error)
        print("status_netlist: FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
