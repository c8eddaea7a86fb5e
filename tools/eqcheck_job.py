#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def drop_output_ports(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit("eqcheck_job: module %s not found in the netlist" % top)
    end = text.find("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.find(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*%s\s*(?=[,)])" % re.escape(port), "", header, count=1)
        if count == 0:
            header, count = re.subn(r"\(\s*%s\s*,\s*" % re.escape(port), "(", header, count=1)
        if count == 0:
            sys.exit("eqcheck_job: port %s not in the header of %s" % (port, top))
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        rest, count = declaration.subn(lambda m: "wire %s%s;" % (m.group(1), port), rest, count=1)
        if count == 0:
            sys.exit("eqcheck_job: no output declaration of %s" % port)
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="working folder; inputs go one level below")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every frame")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--several-clocks", action="store_true")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    net_dir = os.path.join(folder, "net")
    os.makedirs(net_dir, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    if args.drop_output:
        text = drop_output_ports(text, args.top, args.drop_output)
    with open(os.path.join(net_dir, "net.v"), "w") as handle:
        handle.write(text)

    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.hold)
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
    ]
    if constants:
        lines.append("constants: {%s}" % constants)
    if args.several_clocks:
        lines.append("control_rule: off")
    if args.hints:
        hints = os.path.join(folder, "stages")
        shutil.rmtree(hints, ignore_errors=True)
        shutil.copytree(args.hints, hints)
        lines.append("hints: ['stages']")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
