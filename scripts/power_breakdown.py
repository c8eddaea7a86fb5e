#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from cell_breakdown import ADDED, read_synthesized  # noqa: E402
from netlist import NetlistError, read_lef_pins, read_verilog  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = next(pattern for kind, pattern, _ in ADDED if kind == "spare")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
QUIET_RATE = 0.02
TOLERANCE_MW = 0.001

LAYOUT_ROWS = [
    ("port buffers", "port"),
    ("design-rule repair buffers", "design_rule"),
    ("setup repair buffers and gates", "setup"),
    ("hold buffers", "hold"),
    ("tie cells", "tie"),
    ("scan-enable buffers", "scan_enable"),
    ("spare cells and their ties", "spare"),
    ("rounding ECO cells", "rounding"),
    ("taps, end caps and fill", "physical"),
]

# UNITS BY NAME
PARTITION_UNITS = [
    (re.compile(r"^g_tap\[\d+\]\.u_pipe\."), None),
    (re.compile(r"^g_tap\[\d+\]\.u_map\."), "map RAM pins"),
    (re.compile(r"^u_map_port\."), "map port"),
    (re.compile(r"^u_cfg\."), "config copy"),
    (re.compile(r"^rst_n_q"), "reset"),
    (re.compile(r"^flag_tap"), "tap pipeline, into P7"),
    (re.compile(r"^map_"), "map port"),
    (re.compile(r"^scan_out"), "scan outputs"),
]
TOP_UNITS = [
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^u_binkey\d+\."), "bin key"),
    (re.compile(r"^u_spine\."), "spine"),
    (re.compile(r"^u_collect\."), "collector"),
    (re.compile(r"^u_cand_queue\."), "queue"),
    (re.compile(r"^u_axil\."), "AXI"),
    (re.compile(r"^u_map_bridge\."), "map bridge"),
    (re.compile(r"^(u_clkgen|u_rst_sync)\."), "clock generator and reset"),
    (re.compile(r"^u_group\d+$"), "partition inputs"),
    (re.compile(r"^cand_"), "queue"),
    (re.compile(r"^axi_"), "AXI"),
    (re.compile(r"^cfg_phase"), "clock generator and reset"),
    (re.compile(r"^scan_out"), "scan outputs"),
]


class BreakdownError(Exception):
    pass


def tap_stage(name):
    rest = name.split(".u_pipe.", 1)[1]
    if rest.startswith("u_datapath_gate"):
        return "tap pipeline, clock gate enable"
    base = rest.split("$", 1)[0]
    match = re.match(r"^\w+?_stage\[(\d+)\]", base) or re.match(r"^\w+?_p(\d+)(\[|$)", base)
    if match:
        stage = int(match.group(1))
    elif base == "flag":
        stage = 7
    else:
        return "tap pipeline, other"
    if stage > 7:
        return "tap pipeline, into P8 and later (history)"
    return "tap pipeline, into P%d" % stage


def unit_of(name, rules):
    for pattern, unit in rules:
        if pattern.search(name):
            return unit if unit else tap_stage(name)
    return None


def register_group(name):
    """A register's name without its bit, with the tap and group numbers folded."""
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"^g_tap\[\d+\]", "g_tap[*]", base)
    return re.sub(r"^u_binkey\d+", "u_binkey*", base)


# READERS
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise BreakdownError("%s: unexpected header %r" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError("%s line %d: %d fields, not 6" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError("%s line %d: unparsed power %r" % (path, number, fields[2:]))
            if fields[0] in rows:
                raise BreakdownError("%s line %d: %s listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise BreakdownError("%s: no instance" % path)
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            return activity
        if not line:
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise BreakdownError("%s line %d: unparsed line %r" % (path, number, line[:80]))
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise BreakdownError("%s line %d: unparsed activity %r" % (path, number, line[:80]))
    raise BreakdownError("%s: no setter block at the end, the file may be cut short" % path)


def read_power_libs(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise BreakdownError("%s: no library list" % path)
    return re.findall(r'"([^"]+)"', match.group(1))


def block(text, start):
    """The text of the braced group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise BreakdownError("unbalanced braces in a Liberty group")


def clock_pin_energies(libs, masters):
    """Energy per transition (pJ) of each clock pin of each macro, from its Liberty."""
    energies = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for master in masters:
            found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
            if not found:
                continue
            cell = block(text, found.end())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell):
                body = block(cell, pin.end())
                if not re.search(r"\bclock\s*:\s*true", body):
                    continue
                values = []
                for kind in ("rise_power", "fall_power"):
                    tables = re.findall(r"%s\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)" % kind, body)
                    if len(tables) != 1:
                        raise BreakdownError("%s: %s.%s has %d %s tables, not 1" % (path, master, pin.group(1), len(tables), kind))
                    numbers = {float(value) for value in re.findall(r"[-\d.eE+]+", tables[0])}
                    if len(numbers) != 1:
                        raise BreakdownError("%s: %s.%s %s depends on slew" % (path, master, pin.group(1), kind))
                    values.append(numbers.pop())
                pins[pin.group(1)] = sum(values) / 2
            if not pins:
                raise BreakdownError("%s: %s has no clock pin with power" % (path, master))
            energies[master] = pins
    missing = set(masters) - set(energies)
    if missing:
        raise BreakdownError("no Liberty of the sign-off run has %s" % ", ".join(sorted(missing)))
    return energies


def read_config(path, root):
    """The configuration's [power] macro_mw, through its includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    stated = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        stated.update(read_config(os.path.join(root, include), root))
    return stated


# CONNECTIVITY
class Netlist:
    def __init__(self, path, top, lefs):
        modules = read_verilog([path])
        if top not in modules:
            raise BreakdownError("%s: no module %s" % (path, top))
        self.module = modules[top]
        self.masters = read_lef_pins(lefs)
        self.instances = {name: master for name, (master, _) in self.module.instances.items()}
        alias = {}
        for left, right in self.module.assigns:
            alias[left] = right

        def net_of(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for port, direction in self.module.directions.items():
            for bit in self.module.bits(port):
                if direction == "input":
                    self.driver[net_of(bit)] = ("port", bit)
                else:
                    self.loads[net_of(bit)].append(("port", bit))
        for name, (master, pins) in self.module.instances.items():
            if master not in self.masters:
                raise BreakdownError("no LEF for %s (%s)" % (master, name))
            directions = self.masters[master]
            for pin, nets in pins.items():
                bits = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, index) for index in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(bits, nets):
                    if net.startswith("1'b"):
                        continue
                    direction = directions.get(bit)
                    if direction is None:
                        raise BreakdownError("%s (%s) has no pin %s in its LEF" % (name, master, bit))
                    net = net_of(net)
                    self.pins[name][bit] = net
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    elif direction == "input":
                        self.loads[net].append((name, bit))

    def outputs(self, name):
        directions = self.masters[self.instances[name]]
        return [net for bit, net in self.pins[name].items() if directions.get(bit) == "output"]


def reached_units(netlist, combinational, sink_unit):
    """For each combinational cell, the units of the sinks that its output reaches."""
    reach = {}
    for start in combinational:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            fanout = [load for net in netlist.outputs(name) for load, _ in netlist.loads[net]]
            if not expanded:
                reach[name] = None
                stack.append((name, True))
                stack.extend((load, False) for load in fanout
                             if load in combinational and load not in reach)
                continue
            units = set()
            for net in netlist.outputs(name):
                for load, pin in netlist.loads[net]:
                    if load in combinational:
                        units |= reach.get(load) or set()
                    else:
                        units.add(sink_unit(load, pin))
            reach[name] = units
    return reach


# BREAKDOWN
def breakdown(args):
    run = args.signoff
    level = args.level
    rules = PARTITION_UNITS if level == "tap_group" else TOP_UNITS
    for relative in ("report.json", "power/instances.tsv", "power/power.tcl", "activity/activity.tcl", "layout/final.v"):
        if not os.path.isfile(os.path.join(run, relative)):
            raise BreakdownError("%s is missing" % os.path.join(run, relative))
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError("%s/report.json has no figure %s" % (run, key))
    total_mw = figures["power_mw"]

    table = read_table(os.path.join(run, "power/instances.tsv"))
    activity = read_activity(os.path.join(run, "activity/activity.tcl"))
    netlist = Netlist(os.path.join(run, "layout/final.v"), level, args.lef)
    missing = sorted(set(netlist.instances) - set(table))
    if missing:
        raise BreakdownError("netlist instance %s missing from instances.tsv (%d in all)" % (missing[0], len(missing)))
    # The netlist leaves out taps, end caps and fill, which the power table lists.
    physical = {kind: pattern for kind, pattern, _ in ADDED if kind in ("tap", "end_cap", "fill")}
    extra = sorted(name for name in set(table) - set(netlist.instances)
                   if not any(pattern.search(name) for pattern in physical.values()))
    if extra:
        raise BreakdownError("instances.tsv lists %s, which the netlist lacks (%d in all)" % (extra[0], len(extra)))
    for name, master in netlist.instances.items():
        if table[name][0] != master:
            raise BreakdownError("%s is %s in the netlist and %s in instances.tsv" % (name, master, table[name][0]))

    synthesized = read_synthesized(args.synth, level)
    stated_mw = read_config(args.config, args.root)
    partition_masters = {master for master in netlist.instances.values() if master in args.partition_runs}

    # Sort every instance into one kind.
    kinds = {name: "physical" for name in set(table) - set(netlist.instances)}
    for name, master in netlist.instances.items():
        if master in stated_mw:
            kinds[name] = "ram"
        elif master in partition_masters:
            kinds[name] = "partition"
        elif REGISTER.match(master) and not SPARE.search(name):
            kinds[name] = "register"
        elif CLOCK_GATE.match(master):
            kinds[name] = "clock_gate"
        elif name in synthesized:
            kinds[name] = "named" if "." in name else "combinational"
        else:
            kind = next((kind for kind, name_pattern, master_pattern in ADDED
                         if name_pattern.search(name) and master_pattern.match(master)), None)
            if kind is None:
                raise BreakdownError("%s (%s) is in no group" % (name, master))
            kinds[name] = "physical" if kind in ("tap", "end_cap", "fill") else kind

    def dynamic(name):
        return table[name][1] + table[name][2]

    groups = []                                   # (section, label, watts)

    # RAMS
    rams = [name for name, kind in kinds.items() if kind == "ram"]
    energies = clock_pin_energies(read_power_libs(os.path.join(run, "power/power.tcl")),
                                  {netlist.instances[name] for name in rams}) if rams else {}
    ram_clock = ram_rest = 0.0
    ram_gating = []
    for name in rams:
        clock = 0.0
        gated = 0.0
        for pin, energy in energies[netlist.instances[name]].items():
            key = "%s.%s" % (name, pin)
            if key not in activity:
                raise BreakdownError("activity.tcl has no %s" % key)
            watts = activity[key][0] * energy * 1e-12
            clock += watts
            enable = {"rclk": "ren_in", "wclk": "wen_in"}.get(pin)
            duty = activity.get("%s.%s" % (name, enable), (0, None))[1] if enable else None
            ram_gating.append((name, pin, watts, enable, duty))
        rest = dynamic(name) - clock
        if rest < -1e-9:
            raise BreakdownError("%s: clock pins %.4g W exceed its internal and switching power %.4g W" % (name, clock, dynamic(name)))
        ram_clock += clock
        ram_rest += rest
    stated = sum(stated_mw[netlist.instances[name]] for name in rams) / 1e3
    if rams:
        groups += [("RAMs", "clock pins rclk and wclk (Liberty)", ram_clock),
                   ("RAMs", "other pins (Liberty)", ram_rest),
                   ("RAMs", "stated power, %d x %s mW" % (len(rams), "/".join(sorted({"%g" % stated_mw[netlist.instances[name]] for name in rams}))), stated)]

    # PARTITIONS
    partitions = [name for name, kind in kinds.items() if kind == "partition"]
    partition_w = 0.0
    for name in partitions:
        partition_run = args.partition_runs[netlist.instances[name]]
        with open(os.path.join(partition_run, "report.json")) as handle:
            partition_w += json.load(handle)["figures"]["power_mw"] / 1e3
    if partitions:
        groups.append(("partitions", "%d x %s, its own run" % (len(partitions), netlist.instances[partitions[0]]), partition_w))

    # CLOCK NETWORK
    registers = [name for name, kind in kinds.items() if kind == "register"]
    clock_pins = read_table(args.clock_pins)
    missing = sorted({name for name, master in netlist.instances.items() if REGISTER.match(master)} ^ set(clock_pins))
    if missing:
        raise BreakdownError("%s and the netlist differ in register %s" % (args.clock_pins, missing[0]))
    clock_pin_w = sum(clock_pins[name][1] for name in registers)

    # Where every pin but the clock stood still in the workload (scan inputs
    # too), the sign-off's internal power is the clock pin's alone and must
    # equal the clock-only session's.
    still = [name for name in registers
             if all(activity.get("%s.%s" % (name, pin), (0.0, 0.0))[0] == 0.0 for pin in netlist.pins[name] if pin != "CLK")]
    worst = max((abs(table[name][1] - clock_pins[name][1]) / max(table[name][1], 1e-15) for name in still), default=0.0)
    if worst > 1e-4:
        raise BreakdownError("clock-only power differs from the sign-off's by %.2g of a still register's internal power" % worst)
    groups += [("clock network", "clock tree buffers", sum(dynamic(name) for name, kind in kinds.items() if kind == "clock_tree")),
               ("clock network", "clock gates (ICG)", sum(dynamic(name) for name, kind in kinds.items() if kind == "clock_gate")),
               ("clock network", "register clock pins", clock_pin_w)]

    # REGISTERS
    groups += [("registers", "internal power other than the clock pin", sum(table[name][1] for name in registers) - clock_pin_w),
               ("registers", "switching of their outputs", sum(table[name][2] for name in registers))]

    # COMBINATIONAL LOGIC BY UNIT
    def sink_unit(name, pin):
        if name == "port":
            unit = unit_of(pin, rules)
        else:
            unit = unit_of(name, rules)
        return unit or "unit unknown (%s)" % name

    combinational = {name for name, kind in kinds.items() if kind not in ("ram", "partition", "register", "clock_gate", "physical")}
    reach = reached_units(netlist, combinational, sink_unit)
    by_unit = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "named":
            by_unit[unit_of(name, rules) or "unit unknown (%s)" % name] += dynamic(name)
        elif kind == "combinational":
            units = reach[name]
            if not units:
                by_unit["no load"] += dynamic(name)
            for unit in units:
                by_unit[unit] += dynamic(name) / len(units)
    for unit in sorted(by_unit):
        groups.append(("combinational logic", unit, by_unit[unit]))

    # CELLS ADDED BY THE LAYOUT
    for label, kind in LAYOUT_ROWS:
        watts = sum(dynamic(name) for name, cell_kind in kinds.items() if cell_kind == kind)
        if watts or any(cell_kind == kind for cell_kind in kinds.values()):
            groups.append(("cells added by the layout", label, watts))

    groups.append(("leakage", "every cell and RAM", sum(row[3] for row in table.values())))

    # RECONCILIATION
    table_w = sum(row[4] for row in table.values())
    signoff_w = table_w + stated + partition_w
    if abs(signoff_w * 1e3 - total_mw) > TOLERANCE_MW:
        raise BreakdownError("instances.tsv (%.4f mW), stated RAM power (%.4f mW) and partitions (%.4f mW) give %.4f mW, the sign-off %.4f mW"
                             % (table_w * 1e3, stated * 1e3, partition_w * 1e3, signoff_w * 1e3, total_mw))
    groups_w = sum(watts for _, _, watts in groups)
    if abs(groups_w * 1e3 - total_mw) > TOLERANCE_MW:
        raise BreakdownError("the groups sum to %.4f mW, the sign-off total is %.4f mW" % (groups_w * 1e3, total_mw))

    # CLOCK GATES
    gates = []
    register_count = len(registers)
    gated_registers = set()
    for gate in sorted(name for name, kind in kinds.items() if kind == "clock_gate"):
        reached = set()
        nets = [netlist.pins[gate]["GCLK"]]
        while nets:
            net = nets.pop()
            for load, pin in netlist.loads[net]:
                if load == "port":
                    continue
                if kinds[load] in ("register", "ram", "partition", "clock_gate"):
                    reached.add(load)
                else:
                    nets.extend(netlist.outputs(load))
        flops = [name for name in reached if kinds[name] == "register"]
        gated_registers |= set(flops)
        enable = activity.get("%s.ENA" % gate)
        if enable is None:
            raise BreakdownError("activity.tcl has no %s.ENA" % gate)
        gates.append((gate, len(flops), len(reached) - len(flops), enable[1],
                      sum(table[name][4] for name in flops), table[gate][4]))

    # QUIET REGISTERS
    root = activity.get("clk")
    if root is None:
        raise BreakdownError("activity.tcl has no clk port")
    cycles_per_s = root[0] / 2
    banks = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in registers:
        clock = activity.get("%s.CLK" % name)
        output = activity.get("%s.QN" % name) or activity.get("%s.Q" % name)
        data = activity.get("%s.D" % name)
        if clock is None or output is None or data is None:
            raise BreakdownError("activity.tcl lacks the CLK, D or Q of %s" % name)
        bank = banks[register_group(name)]
        bank[0] += 1
        if clock[0] >= 0.99 * root[0] and output[0] / cycles_per_s < QUIET_RATE:
            bank[1] += 1
            bank[2] += table[name][4]
            bank[3] += data[0] / cycles_per_s
            bank[4] += output[0] / cycles_per_s

    return {
        "total_mw": total_mw, "groups": groups, "figures": figures, "gates": gates,
        "registers": register_count, "gated": len(gated_registers), "banks": banks,
        "ram_gating": ram_gating, "kinds": kinds, "table": table, "stated": stated,
        "partition_w": partition_w, "cycles_per_s": cycles_per_s, "still": (len(still), worst),
    }


# TABLES
def render(rows, headers, align):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(text.ljust(width) if side == "l" else text.rjust(width)
                            for text, width, side in zip(row, widths, align)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def report(name, result):
    total = result["total_mw"]
    lines = ["Power of %s on the sign-off workload: %.3f mW" % (name, total), ""]
    rows = []
    section_sums = defaultdict(float)
    for section, label, watts in result["groups"]:
        rows.append([section, label, "%.3f" % (watts * 1e3), "%.1f" % (100 * watts * 1e3 / total)])
        section_sums[section] += watts
    rows.append(["total", "", "%.3f" % (sum(section_sums.values()) * 1e3), "100.0"])
    lines.append(render(rows, ["group", "part", "mW", "%"], "llrr"))
    rows = [[section, "%.3f" % (watts * 1e3), "%.1f" % (100 * watts * 1e3 / total)] for section, watts in section_sums.items()]
    lines.append(render(rows, ["group", "mW", "%"], "lrr"))

    # Sign-off's own groups against the kinds that match them most nearly.
    kinds, table = result["kinds"], result["table"]

    def kind_sum(*wanted):
        return sum(table[cell][4] for cell, kind in kinds.items() if kind in wanted) * 1e3

    figures = result["figures"]
    comparison = [
        ("macro_power_mw", figures["macro_power_mw"], kind_sum("ram") + (result["stated"] + result["partition_w"]) * 1e3, "RAMs with leakage, stated RAM power, partitions"),
        ("clock_power_mw", figures["clock_power_mw"], kind_sum("clock_tree", "clock_gate"), "clock tree buffers and clock gates with leakage"),
        ("sequential_power_mw", figures["sequential_power_mw"], kind_sum("register"), "registers with leakage"),
        ("combinational_power_mw", figures["combinational_power_mw"],
         kind_sum(*{kind for kind in kinds.values()} - {"ram", "partition", "clock_tree", "clock_gate", "register"}), "every other cell with leakage"),
    ]
    rows = [[figure, "%.3f" % value, "%.3f" % ours, "%+.3f" % (ours - value), text] for figure, value, ours, text in comparison]
    lines.append("Sign-off groups against this table's cells:\n")
    lines.append(render(rows, ["sign-off figure", "sign-off mW", "here mW", "difference", "cells here"], "lrrrl"))

    lines.append("Register clock pins from a power session with only the clock toggling. On the %d registers whose other\n"
                 "pins stand still in the workload it differs from the sign-off's internal power by at most %.1g of it.\n" % result["still"])
    lines.append("Clock gates: %d of %d register bits (%.1f%%) are behind a gate.\n"
                 % (result["gated"], result["registers"], 100.0 * result["gated"] / max(result["registers"], 1)))
    rows = [[gate, str(flops), str(others), "%.3f" % duty, "%.3f" % (flop_w * 1e3), "%.3f" % (gate_w * 1e3)]
            for gate, flops, others, duty, flop_w, gate_w in result["gates"]]
    if rows:
        lines.append(render(rows, ["clock gate", "registers", "other sinks", "enable duty", "registers mW", "gate mW"], "lrrrrr"))

    rows = []
    for name, pin, watts, enable, duty in result["ram_gating"]:
        saving = "" if duty is None else "%.3f" % (watts * (1 - duty) * 1e3)
        rows.append([name, pin, "%.3f" % (watts * 1e3), enable or "", "" if duty is None else "%.3f" % duty, saving])
    if rows:
        lines.append("RAM clock pins, and what gating each with its enable would save at the enable's duty:\n")
        lines.append(render(rows, ["RAM", "pin", "mW", "enable", "duty", "saved mW"], "llrlrr"))

    quiet = sorted(((bank[1], key, bank) for key, bank in result["banks"].items() if bank[1]), reverse=True)
    rows = [[key, str(bank[0]), str(bank[1]), "%.4f" % (bank[3] / bank[1]), "%.4f" % (bank[4] / bank[1]), "%.3f" % (bank[2] * 1e3)]
            for _, key, bank in quiet[:15]]
    lines.append("Free-running registers whose output toggles in under %d%% of cycles, largest groups:\n" % (QUIET_RATE * 100))
    if rows:
        lines.append(render(rows, ["register group", "bits", "quiet", "D per cycle", "Q per cycle", "quiet mW"], "lrrrrr"))
    else:
        lines.append("none\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off configuration by group.")
    parser.add_argument("--name", required=True, help="the configuration, e.g. tap_group_fast")
    parser.add_argument("--level", required=True, help="the level's top module")
    parser.add_argument("--signoff", required=True, help="the configuration's sign-off folder")
    parser.add_argument("--config", required=True, help="the configuration's TOML")
    parser.add_argument("--root", default=".", help="the folder that the configuration's includes count from")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--clock-pins", required=True, help="registers' power with only the clock toggling")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, RAMs and partitions")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MASTER", "SIGNOFF"),
                        help="a partition and the sign-off folder whose power counts for each placement")
    parser.add_argument("--out", help="file for the tables, besides the standard output")
    args = parser.parse_args()
    args.partition_runs = dict(args.partition)

    try:
        for path in [args.config, args.synth, args.clock_pins] + args.lef + [run for _, run in args.partition]:
            if not os.path.exists(path):
                raise BreakdownError("%s is missing" % path)
        text = report(args.name, breakdown(args))
    except (OSError, NetlistError, BreakdownError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("power_breakdown: FAIL %s: %s" % (args.name, error))
        sys.exit(1)

    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
