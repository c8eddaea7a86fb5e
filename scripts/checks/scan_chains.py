#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError, read_lef_pins, read_verilog  # noqa: E402
from results import write_result  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STITCH_LINE = re.compile(r"scan_stitch: chain (\d+) has (\d+) flops")


class Broken(Exception):
    pass


def is_constant(net):
    return net is None or net.startswith("1'b")


def cell_kind(design, master):
    if master in design.modules:
        return "hierarchy"
    pins = design.masters.get(master)
    if pins is None:
        raise NetlistError("no LEF for cell " + master)
    if SCAN_FLOP.match(master):
        return "scan_flop"
    if "GCLK" in pins:
        return "clock_gate"
    if "CLK" in pins and ("RESETN" in pins or "SETN" in pins):
        return "async_flop"
    if "CLK" in pins:
        return "flop"
    if any(pin.endswith("clk") for pin in pins):
        return "macro"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "logic"


class Walker:
    """Follows a net back to its driver through assigns and the hierarchy."""

    def __init__(self, design):
        self.design = design

    def driver(self, stack, net):
        """Returns (stack, net, kind, instance, master, pin) of the leaf driver or port."""
        for _ in range(100000):
            module = stack[-1][0]
            if net is None:
                raise Broken("is open in %s" % module)
            if is_constant(net):
                return stack, net, "constant", None, None, None
            driver = self.design.drivers[module].get(net)
            if driver is None:
                raise Broken("net %s%s has no driver" % (stack[-1][1], net))
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                if len(stack) == 1:
                    return stack, net, "port", None, None, None
                child_module, prefix, instance, _ = stack[-1]
                stack = stack[:-1]
                net = self.design.connection(stack[-1][0], instance, net)
                if is_constant(net):
                    raise Broken("port %s of %s is open or tied" % (driver[1], prefix.rstrip("/")))
                continue
            instance, pin = driver[1], driver[2]
            master = self.design.modules[module].instances[instance][0]
            if master in self.design.modules:
                stack = stack + [(master, stack[-1][1] + instance + "/", instance, pin)]
                net = pin
                continue
            return stack, net, cell_kind(self.design, master), instance, master, pin
        raise Broken("no driver found within 100000 steps from %s" % net)


def trace_chain(design, walker, index):
    """Walks from scan_out[index] back to its scan input, through buffers, inverters and hierarchy."""
    stack = [(design.top, "", None, "scan_out[%d]" % index)]
    net = "scan_out[%d]" % index
    flops = []
    inversions = 0
    seen = set()
    while True:
        stack, net, kind, instance, master, pin = walker.driver(stack, net)
        if kind == "port":
            if net != "scan_in[%d]" % index:
                raise Broken("starts at port %s" % net)
            break
        if kind == "constant":
            raise Broken("is tied to %s" % net)
        module, prefix, _, entry = stack[-1]
        name = prefix + instance
        if name in seen:
            raise Broken("loops at %s" % name)
        seen.add(name)
        if kind == "scan_flop":
            flops.append((name, module, int(entry.split("[")[1].rstrip("]"))))
            if pin == "QN":
                inversions += 1
            net = design.connection(module, instance, "SI")
        elif kind == "buffer":
            net = design.connection(module, instance, "A")
        elif kind == "inverter":
            inversions += 1
            net = design.connection(module, instance, "A")
        else:
            raise Broken("passes through %s %s (%s)" % (kind, name, master))
    flops.reverse()
    return flops, inversions % 2


def data_source(design, walker, stack, net):
    """The first cell or port that drives a data net, through buffers and inverters."""
    while True:
        stack, net, kind, instance, master, pin = walker.driver(stack, net)
        if kind not in ("buffer", "inverter"):
            return kind, (stack[-1][1] + instance) if instance else net, master
        net = design.connection(stack[-1][0], instance, "A")


def every_cell(design, module, prefix):
    for name, (master, _) in design.modules[module].instances.items():
        if master in design.modules:
            yield from every_cell(design, master, prefix + name + "/")
        else:
            yield prefix + name, master


def stack_for(design, full_name):
    """The hierarchy frames above an instance given by its full name."""
    stack = [(design.top, "", None, None)]
    parts = full_name.split("/")
    for part in parts[:-1]:
        master = design.modules[stack[-1][0]].instances[part][0]
        stack.append((master, stack[-1][1] + part + "/", part, None))
    return stack, parts[-1]


def stitch_counts(paths):
    counts = {}
    for item in paths:
        module, _, path = item.partition("=")
        if not os.path.exists(path):
            raise NetlistError("stitch log %s is missing" % path)
        with open(path) as handle:
            for line in handle:
                match = STITCH_LINE.search(line)
                if match:
                    counts[(module, int(match.group(1)))] = int(match.group(2))
        if not any(key[0] == module for key in counts):
            raise NetlistError("stitch log %s names no chain" % path)
    return counts


def segments(chain_flops):
    """Runs of consecutive flops in one instance: [prefix, module, local chain, count]."""
    runs = []
    for name, module, local in chain_flops:
        prefix = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        if runs and runs[-1][0] == prefix and runs[-1][2] == local:
            runs[-1][3] += 1
        else:
            runs.append([prefix, module, local, 1])
    return runs


def trace(args):
    masters = read_lef_pins(args.lef)
    modules = read_verilog(args.netlist)
    design = Design(modules, masters, args.top)
    walker = Walker(design)
    top = design.modules[args.top]
    faults = []

    outputs = top.bits("scan_out") if "scan_out" in top.directions else []
    inputs = top.bits("scan_in") if "scan_in" in top.directions else []
    if len(outputs) != args.chains or len(inputs) != args.chains:
        faults.append("%s has %d scan inputs and %d scan outputs, the specification's count is %d"
                      % (args.top, len(inputs), len(outputs), args.chains))

    # CHAINS
    chains = {}
    for index in range(len(outputs)):
        try:
            chains[index] = trace_chain(design, walker, index)
        except Broken as error:
            faults.append("chain %d %s" % (index, error))
    if not chains:
        faults.append("no chain could be traced")

    # EVERY FLOP ON ONE CHAIN
    owner = {}
    for index, (flops, _) in chains.items():
        for name, _, _ in flops:
            if name in owner:
                faults.append("flop %s is on chains %d and %d" % (name, owner[name], index))
            owner[name] = index
    scan_flops = 0
    spare_flops = 0
    off_chain = []
    for name, master in every_cell(design, args.top, ""):
        kind = cell_kind(design, master)
        leaf = name.rsplit("/", 1)[-1]
        if kind == "scan_flop" and args.spare_prefix and leaf.startswith(args.spare_prefix):
            spare_flops += 1
            if name in owner:
                faults.append("spare flop %s is on chain %d" % (name, owner[name]))
        elif kind == "scan_flop":
            scan_flops += 1
            if name not in owner and len(chains) == len(outputs):
                faults.append("scan flop %s is on no chain" % name)
        elif kind == "flop":
            faults.append("flop %s (%s) has no scan input" % (name, master))
        elif kind == "async_flop":
            off_chain.append(name)

    # CHAIN ENDS
    # The last flop of a chain drives a port, so it must not be the first
    # stage after an asynchronous clear or an asynchronous input.
    for index, (flops, _) in chains.items():
        if not flops:
            faults.append("chain %d holds no flop" % index)
            continue
        last = flops[-1][0]
        stack, instance = stack_for(design, last)
        net = design.connection(stack[-1][0], instance, "D")
        try:
            kind, source, master = data_source(design, walker, stack, net)
        except Broken as error:
            faults.append("chain %d ends on %s, whose data %s" % (index, last, error))
            continue
        if kind == "async_flop":
            faults.append("chain %d ends on %s, the first stage after %s (%s)" % (index, last, source, master))
        elif kind == "port" and source in args.async_port:
            faults.append("chain %d ends on %s, which samples the asynchronous input %s" % (index, last, source))

    # STITCH RECORD
    counts = stitch_counts(args.stitch_log)
    through = {}
    for index, (flops, _) in chains.items():
        for prefix, module, local, count in segments(flops):
            if prefix:
                through.setdefault(module, set()).add(index)
            if not counts:
                continue
            recorded = counts.get((module, local))
            if recorded is None:
                faults.append("chain %d: the stitch record has no chain %d of %s" % (index, local, module))
            elif recorded != count:
                faults.append("chain %d has %d flops in %s, the stitch recorded %d"
                              % (index, count, prefix.rstrip("/") or module, recorded))
    for item in args.through:
        module, _, expected = item.partition("=")
        found = len(through.get(module, ()))
        if found != int(expected):
            faults.append("%d chains pass through %s, the specification's count is %s" % (found, module, expected))

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.tsv"), "w") as handle:
        handle.write("chain\tflops\tinverting\tfirst\tlast\n")
        for index in sorted(chains):
            flops, invert = chains[index]
            handle.write("%d\t%d\t%d\t%s\t%s\n" % (index, len(flops), invert,
                                                     flops[0][0] if flops else "-", flops[-1][0] if flops else "-"))
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write("// generated by scripts/checks/scan_chains.py from %s\n" % " ".join(args.netlist))
        count = len(outputs)
        lengths = [len(chains[index][0]) if index in chains else 0 for index in range(count)]
        inverts = [chains[index][1] if index in chains else 0 for index in range(count)]
        handle.write("localparam int CHAINS = %d;\n" % count)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))
        handle.write("localparam int LONGEST = %d;\n" % max(lengths + [0]))
    with open(os.path.join(args.out, "scan_dut.svh"), "w") as handle:
        handle.write(instantiation(top, args))

    print("scan_chains: %s, %d chains, %d scan flops, %d flops off the chains (asynchronous clear: %s), %d spare flops"
          % (args.top, len(chains), scan_flops, len(off_chain), ", ".join(off_chain) or "none", spare_flops))
    for index in sorted(chains):
        flops, invert = chains[index]
        print("scan_chains: chain %d has %d flops, %s, ends on %s"
              % (index, len(flops), "inverting" if invert else "not inverting", flops[-1][0] if flops else "-"))
    for fault in faults:
        print("scan_chains: FAIL " + fault)
    if faults:
        return 1
    print("scan_chains: structure PASS")
    return 0


def instantiation(top, args):
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port == args.clock:
            value = "clk"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in holds:
            value = "'%s" % holds[port]
        else:
            value = "'0"
        lines.append("  .%s (%s)" % (port, value))
    return "// generated by scripts/checks/scan_chains.py\n%s dut (\n%s\n);\n" % (top.name, ",\n".join(lines))


def judge(args):
    with open(args.chains) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:]]
    expected = {int(row[0]): (int(row[1]), int(row[2])) for row in rows}
    faults = []
    seen = {}
    passed = False
    text = open(args.log).read() if os.path.exists(args.log) else ""
    if not text:
        faults.append("no simulation log %s" % args.log)
    pattern = re.compile(r"scan chain (\d+): (\d+) flops, (inverting|not inverting), (\d+) bits compared, "
                         r"(\d+) mismatches, (\d+) known early")
    for line in text.splitlines():
        match = pattern.search(line)
        if match:
            index, flops, polarity, compared, mismatches, early = match.groups()
            seen[int(index)] = (int(flops), polarity == "inverting", int(compared), int(mismatches), int(early))
        if line.strip() == "SCAN PASS":
            passed = True
    for index, (flops, invert) in expected.items():
        if index not in seen:
            faults.append("chain %d has no result in the log" % index)
            continue
        got = seen[index]
        if got[0] != flops or got[1] != bool(invert):
            faults.append("chain %d simulated as %d flops, traced as %d" % (index, got[0], flops))
        if got[2] == 0:
            faults.append("chain %d compared no bits" % index)
        if got[3] or got[4]:
            faults.append("chain %d: %d of %d bits wrong, %d known before the chain was full"
                          % (index, got[3], got[2], got[4]))
    status = open(args.exit_code).read().strip() if os.path.exists(args.exit_code) else "missing"
    if status != "0":
        faults.append("simulator exit status %s" % status)
    if not passed:
        faults.append("the testbench did not print SCAN PASS")
    lengths = sorted(flops for flops, _ in expected.values())
    if lengths:
        figure = "%d chains of %d to %d flops (%d in all), shifted at 100 MHz" % (
            len(expected), lengths[0], lengths[-1], sum(lengths))
    else:
        figure = "no chains"
    for fault in faults[:20]:
        print("scan_shift: FAIL " + fault)
    write_result(args.result, not faults, figure, faults)
    print("scan_shift: %s %s" % ("PASS" if not faults else "FAIL", figure))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--netlist", action="append", required=True)
    tracer.add_argument("--lef", action="append", required=True)
    tracer.add_argument("--top", required=True)
    tracer.add_argument("--chains", type=int, required=True)
    tracer.add_argument("--through", action="append", default=[])
    tracer.add_argument("--stitch-log", action="append", default=[])
    tracer.add_argument("--async-port", action="append", default=[])
    tracer.add_argument("--clock", default="clk")
    tracer.add_argument("--hold", action="append", default=[])
    tracer.add_argument("--spare-prefix", default="")
    tracer.add_argument("--out", required=True)
    judger = commands.add_parser("judge")
    judger.add_argument("--chains", required=True)
    judger.add_argument("--log", required=True)
    judger.add_argument("--exit-code", required=True)
    judger.add_argument("--result", required=True)
    args = parser.parse_args()
    try:
        return trace(args) if args.command == "trace" else judge(args)
    except (NetlistError, OSError, ValueError) as error:
        print("scan_chains: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
