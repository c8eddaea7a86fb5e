#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from netlist import NetlistError, read_verilog  # noqa: E402

# Names that the router's commands give to the cells they add, with the
# master where the name alone does not tell. A name in the synthesized
# netlist is synthesized logic whatever its prefix.
ANY = re.compile("")
ADDED = [
    ("spare", re.compile(r"^spare_"), ANY),
    ("port", re.compile(r"^(input|output)\d+$"), ANY),
    ("tie", re.compile(r"_\d+$"), re.compile(r"^TIE(HI|LO)")),
    ("scan_enable", re.compile(r"^scan_en_buffer_\d+_\d+$"), ANY),
    ("design_rule", re.compile(r"^(wire|fanout|max_cap|max_length|load_slew)\d+$"), ANY),
    ("setup", re.compile(r"^(rebuffer|split|clone|remap)\d+$"), ANY),
    ("hold", re.compile(r"^hold\d+$"), ANY),
    ("clock_tree", re.compile(r"^(clkbuf_|clkload|delaybuf)"), ANY),
    ("tap", re.compile(r"^TAP_"), ANY),
    ("end_cap", re.compile(r"^PHY_EDGE_ROW_"), ANY),
    ("fill", re.compile(r"^(FILLER_|ROUNDING_FILL_)"), ANY),
    ("rounding", re.compile(r"^rounding_gate_"), ANY),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")

ROWS = [
    ("synthesized registers and clock gates", "registers"),
    ("synthesized gates", "gates"),
    ("port buffers", "port"),
    ("tie cells split by repair", "tie"),
    ("scan-enable buffers", "scan_enable"),
    ("design-rule repair buffers", "design_rule"),
    ("setup repair buffers and gates", "setup"),
    ("hold buffers", "hold"),
    ("clock tree buffers", "clock_tree"),
    ("spare cells and their ties", "spare"),
    ("rounding ECO cells", "rounding"),
]
EXCLUDED = [
    ("taps", "tap"),
    ("end caps", "end_cap"),
    ("fill and decap", "fill"),
    ("RAMs", "ram"),
    ("partitions", "partition"),
]


class BreakdownError(Exception):
    pass


def read_def_components(path):
    """Instance name and master of every component, with DEF's escapes removed."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^COMPONENTS \d+ ;", text, re.M):
        raise BreakdownError("%s: no COMPONENTS section" % path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise BreakdownError("%s: the COMPONENTS section has no end" % path)
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise BreakdownError("%s: COMPONENTS says %s, read %d" % (path, section.group(1), len(components)))
    return [(name.replace("\\", ""), master) for name, master in components]


def read_synthesized(path, top):
    modules = read_verilog([path])
    if top not in modules:
        raise BreakdownError("%s: no module %s" % (path, top))
    instances = modules[top].instances
    if not instances:
        raise BreakdownError("%s: module %s has no instances" % (path, top))
    return {name: master for name, (master, _) in instances.items()}


def classify(components, synthesized, rams, partitions):
    counts = {key: 0 for _, key in ROWS + EXCLUDED}
    macros = rams | partitions
    unknown = []
    for name, master in components:
        if master in rams:
            counts["ram"] += 1
        elif master in partitions:
            counts["partition"] += 1
        elif name in synthesized:
            counts["registers" if SEQUENTIAL.match(master) else "gates"] += 1
        else:
            kind = next((kind for kind, name_pattern, master_pattern in ADDED
                         if name_pattern.search(name) and master_pattern.match(master)), None)
            if kind is None:
                unknown.append(name)
            else:
                counts[kind] += 1
    if unknown:
        raise BreakdownError("%d cells of no known origin, such as %s" % (len(unknown), ", ".join(unknown[:5])))
    if not any(counts[key] for _, key in ROWS):
        raise BreakdownError("no placed cell")
    placed = {name for name, _ in components}
    counts["removed"] = sum(1 for name, master in synthesized.items() if name not in placed and master not in macros)
    counts["netlist"] = sum(1 for master in synthesized.values() if master not in macros)
    return counts


def table(levels):
    headers = ["cells"] + ["%s (x%d)" % (name, copies) if copies > 1 else name for name, copies, _ in levels] + ["all"]
    lines = []
    for label, key in ROWS:
        lines.append([label] + [counts[key] for _, _, counts in levels])
    lines.append(["placed cells"] + [sum(counts[key] for _, key in ROWS) for _, _, counts in levels])
    for label, key in EXCLUDED:
        lines.append([label] + [counts[key] for _, _, counts in levels])
    lines.append(["synthesized netlist"] + [counts["netlist"] for _, _, counts in levels])
    lines.append(["synthesized cells removed"] + [counts["removed"] for _, _, counts in levels])
    copies = [copies for _, copies, _ in levels]
    rows = []
    for line in lines:
        total = sum(value * count for value, count in zip(line[1:], copies))
        rows.append([line[0]] + ["{:,}".format(value) for value in line[1:]] + ["{:,}".format(total)])
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]))
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Placed cells of each level by origin.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "COPIES"),
                        help="a level, its final DEF, its synthesized netlist and its placements in the block")
    parser.add_argument("--ram", action="append", default=[], help="master of a RAM")
    parser.add_argument("--out", help="file for the table, besides the standard output")
    args = parser.parse_args()

    levels = []
    try:
        for name, def_path, netlist_path, copies in args.level:
            components = read_def_components(def_path)
            synthesized = read_synthesized(netlist_path, name)
            counts = classify(components, synthesized, set(args.ram), {level[0] for level in args.level})
            levels.append((name, int(copies), counts))
    except (OSError, NetlistError, BreakdownError, ValueError) as error:
        sys.exit("cell_breakdown: FAIL %s" % error)

    text = table(levels)
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
