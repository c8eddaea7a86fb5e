#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import read_report  # noqa: E402
from results import write_result  # noqa: E402

SLVT = re.compile(r"_SL$")


class CheckError(Exception):
    pass


# LEF AND DEF
def read_lef_cells(paths):
    """{macro: (class, width, height)} and {site: height} of the LEF files."""
    cells = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("LEF %s is missing" % path)
        with open(path) as handle:
            macro = site = None
            kind = ""
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, kind = words[1], ""
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and macro:
                    kind = " ".join(words[1:])
                elif words[0] == "SIZE" and macro:
                    cells[macro] = (kind, float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    sites[site] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    if words[1] == macro and macro in cells:
                        cells[macro] = (kind, cells[macro][1], cells[macro][2])
                    macro = site = None
    return cells, sites


def read_def(path, placed=True):
    if not os.path.exists(path):
        raise CheckError("DEF %s is missing" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    rows = [(match[0], int(match[1]), int(match[2]), int(match[3]), int(match[4]))
            for match in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    components = {}
    for item in re.split(r"^\s*- ", section.group(2), flags=re.M):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"(\S+)\s+(\S+)", item)
        if not match:
            raise CheckError("%s: unread component %s" % (path, item.split(";")[0].strip()))
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        elif placed:
            raise CheckError("%s: component %s is not placed" % (path, name))
        else:
            components[name.replace("\\", "")] = (master, None, None, None)
    if len(components) != int(section.group(1)):
        raise CheckError("%s: %d components read, the section says %s" % (path, len(components), section.group(1)))
    return {"dbu": int(units.group(1)), "die": [int(value) for value in die.groups()], "rows": rows,
            "components": components}


def kind_of(cells, master):
    if master not in cells:
        raise CheckError("no LEF for %s" % master)
    kind = cells[master][0]
    if kind.startswith("CORE SPACER"):
        return "spacer"
    if kind.startswith("CORE WELLTAP"):
        return "tap"
    if kind.startswith("CORE") or kind.startswith("ENDCAP"):
        return "cell"
    return "macro"


def utilization(design, cells, sites):
    """Standard cells, taps and macros over the core, the core being the rows' extent."""
    rows = design["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    dbu = design["dbu"]
    height = max(sites.get(row[0], 0.0) for row in rows) * dbu
    if height <= 0:
        raise CheckError("no LEF site for the rows")
    lower_x = min(row[1] for row in rows)
    lower_y = min(row[2] for row in rows)
    upper_x = max(row[1] + row[3] * row[4] for row in rows)
    upper_y = max(row[2] for row in rows) + height
    core = (upper_x - lower_x) * (upper_y - lower_y) / dbu / dbu
    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "spacer": 0.0}
    for master, _, _, _ in design["components"].values():
        _, width, tall = cells[master]
        area[kind_of(cells, master)] += width * tall
    used = area["cell"] + area["tap"] + area["macro"]
    return 100.0 * used / core, core, area


def slvt_share(design, cells):
    total = slvt = 0
    for master, _, _, _ in design["components"].values():
        if kind_of(cells, master) != "cell":
            continue
        total += 1
        if SLVT.search(master):
            slvt += 1
    return slvt, total


# CHECKS
def check_utilization(args, cells, sites):
    faults = []
    lines = []
    figures = []
    for item in args.level:
        level, start_def, stage_def, target = item.split(",")
        start, core, _ = utilization(read_def(start_def, placed=False), cells, sites)
        now, _, area = utilization(read_def(stage_def), cells, sites)
        target = float(target)
        lines.append("%s: %.1f%% at the floorplan (target %.0f%%), %.1f%% now, core %.0f um2, cells %.0f, taps %.0f, macros %.0f um2"
                     % (level, start, target, now, core, area["cell"], area["tap"], area["macro"]))
        figures.append("%s %.1f%% start, %.1f%% now" % (level, start, now))
        if abs(start - target) > args.tolerance:
            faults.append("%s starts at %.1f%%, more than %.1f points from the specification's %.0f%%"
                          % (level, start, args.tolerance, target))
    return faults, lines, "; ".join(figures)


def check_slvt(args, cells, sites):
    faults = []
    lines = []
    counts = {}
    for item in args.level:
        level, stage_def = item.split(",")
        slvt, total = slvt_share(read_def(stage_def), cells)
        if total == 0:
            raise CheckError("%s has no standard cells" % level)
        counts[level] = (slvt, total)
        lines.append("%s: SLVT on %d of %d cells, %.1f%%" % (level, slvt, total, 100.0 * slvt / total))
        if slvt > args.limit / 100.0 * total:
            faults.append("%s: SLVT on %.1f%% of cells, over %.0f%%" % (level, 100.0 * slvt / total, args.limit))
    # The whole block counts every placement of the partition.
    slvt = sum(counts[level][0] * int(copies) for level, copies in (item.split("=") for item in args.copies))
    total = sum(counts[level][1] * int(copies) for level, copies in (item.split("=") for item in args.copies))
    share = 100.0 * slvt / total if total else 0.0
    lines.append("whole block: SLVT on %d of %d cells, %.1f%%" % (slvt, total, share))
    if total == 0:
        faults.append("no cells counted for the whole block")
    elif share > args.limit:
        faults.append("whole block: SLVT on %.1f%% of cells, over %.0f%%" % (share, args.limit))
    worst = max([100.0 * s / t for s, t in counts.values()] + [share])
    return faults, lines, "%.1f%% at most (limit %.0f%%)" % (worst, args.limit)


def check_channels(args, cells, sites):
    design = read_def(args.def_path)
    dbu = design["dbu"]
    placed = []
    for name, (master, x, y, orient) in design["components"].items():
        if master != args.partition:
            continue
        _, width, height = cells[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((x, y, x + round(width * dbu), y + round(height * dbu), name))
    faults = []
    lines = []
    if len(placed) != args.count:
        faults.append("%d placements of %s, the specification's count is %d" % (len(placed), args.partition, args.count))
    rows = {}
    for box in placed:
        rows.setdefault(box[1], []).append(box)
    if len(rows) != args.rows:
        faults.append("%d rows of %s, the specification's count is %d" % (len(rows), args.partition, args.rows))
    bands = sorted((min(box[1] for box in row), max(box[3] for box in row)) for row in rows.values())
    for lower, upper in zip(bands, bands[1:]):
        if upper[0] < lower[1]:
            faults.append("two rows of %s overlap by %.2f um" % (args.partition, (lower[1] - upper[0]) / dbu))
    channels = []
    for y in sorted(rows):
        row = sorted(rows[y])
        for left, right in zip(row, row[1:]):
            width = (right[0] - left[2]) / dbu
            channels.append(width)
            lines.append("channel between %s and %s: %.2f um" % (left[4], right[4], width))
            if width < 0:
                faults.append("%s and %s overlap by %.2f um" % (left[4], right[4], -width))
            elif width > args.limit:
                faults.append("channel between %s and %s is %.2f um, over %.0f um" % (left[4], right[4], width, args.limit))
    figure = "%.2f um widest (limit %.0f um)" % (max(channels), args.limit) if channels else "no channels"
    return faults, lines, figure


def read_sinks(prefix):
    path = prefix + ".sinks.tsv"
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    sinks = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "clock", "late_ps", "early_ps"]:
            raise CheckError("%s has an unread header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError("%s:%d: unread line" % (path, number))
            try:
                sinks.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
            except ValueError:
                raise CheckError("%s:%d: unread arrival %r" % (path, number, line.strip()))
    if not sinks:
        raise CheckError("%s lists no sinks" % path)
    return sinks


def check_clock_tree(args, cells, sites):
    limits = dict((clock, float(limit)) for clock, limit in (item.split("=") for item in args.insertion))
    faults = []
    lines = []
    worst_insertion = worst_skew = None
    notes = set()
    for prefix in args.run:
        report = read_report(prefix + ".txt")
        name = "%s %s" % (report["mode"], report["corner"])
        if report["clocks"] != "propagated":
            notes.add("the layout has no clock tree yet, so arrivals are those of the unbuffered clock nets")
        if report["parasitics"] != "extracted":
            notes.add("clock wires are estimated from the placement")
        by_clock = {}
        for pin, clocks, late, early in read_sinks(prefix):
            if not clocks:
                faults.append("%s: sink %s has no clock" % (name, pin))
                continue
            clock = clocks.split(",")[0]
            if "," in clocks:
                faults.append("%s: sink %s has several clocks (%s)" % (name, pin, clocks))
            by_clock.setdefault(clock, []).append((late, pin))
        for clock, arrivals in sorted(by_clock.items()):
            limit = limits.get(clock, limits.get("*"))
            if limit is None:
                faults.append("%s: no insertion limit for clock %s" % (name, clock))
                continue
            arrivals.sort()
            latest, latest_pin = arrivals[-1]
            earliest, earliest_pin = arrivals[0]
            skew = latest - earliest
            over = [pin for late, pin in arrivals if late > limit]
            lines.append("%s %s: %d sinks, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), latest %s"
                         % (name, clock, len(arrivals), earliest, latest, limit, skew, args.skew, latest_pin))
            if over:
                faults.append("%s %s: %d of %d sinks over %.0f ps, the latest %s at %.1f ps"
                              % (name, clock, len(over), len(arrivals), limit, latest_pin, latest))
            if skew > args.skew:
                faults.append("%s %s: skew %.1f ps over %.0f ps, from %s to %s"
                              % (name, clock, skew, args.skew, earliest_pin, latest_pin))
            worst_insertion = max(worst_insertion or latest, latest)
            worst_skew = max(worst_skew or skew, skew)
    if worst_insertion is None:
        raise CheckError("no clock arrivals read")
    figure = "insertion %.1f ps at most, skew %.1f ps at most" % (worst_insertion, worst_skew)
    basis = []
    if any("no clock tree" in note for note in notes):
        basis.append("no clock tree")
    if any("estimated" in note for note in notes):
        basis.append("estimated wires")
    if basis:
        figure += " (%s)" % ", ".join(basis)
    return faults, lines + ["note: " + note for note in sorted(notes)], figure


def slew_limits(paths):
    """set_max_transition values that carry -clock_path, by file."""
    limits = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("constraints %s are missing" % path)
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if not words or words[0] != "set_max_transition":
                continue
            if "-clock_path" not in words:
                continue
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if len(values) != 1:
                raise CheckError("%s: unread set_max_transition line %r" % (path, line.strip()))
            limits.setdefault(path, []).append(float(values[0]))
    return limits


def check_clock_slew(args, cells, sites):
    constraints = {}
    for item in args.constraints:
        scope, _, path = item.partition("=")
        constraints.setdefault(scope, []).append(path)
    found = slew_limits(path for paths in constraints.values() for path in paths)
    if not found:
        return None, ["the constraints (%s) set no set_max_transition -clock_path, so no clock-pin slew limit is checked"
                      % ", ".join(path for paths in constraints.values() for path in paths)], "not applicable"
    faults = []
    lines = []
    # One level or mode without the limit would leave its tree unchecked.
    for scope, paths in sorted(constraints.items()):
        for path in paths:
            if path not in found:
                faults.append("%s sets no set_max_transition -clock_path, unlike %s" % (path, ", ".join(sorted(found))))
    limits = {}
    for scope, paths in constraints.items():
        values = [value for path in paths for value in found.get(path, [])]
        if values:
            limits[scope] = min(values)
    figures = []
    notes = set()
    for prefix in args.run:
        report = read_report(prefix + ".txt")
        name = "%s %s" % (report["mode"], report["corner"])
        if report["clocks"] != "propagated":
            notes.add("the layout has no clock tree yet, so slews are those of the unbuffered clock nets")
        if report["parasitics"] != "extracted":
            notes.add("clock wires are estimated from the placement")
        path = prefix + ".slews.tsv"
        if not os.path.exists(path):
            raise CheckError("%s is missing" % path)
        over = []
        unmeasured = []
        counts = dict((scope, 0) for scope in limits)
        worst = (0.0, "")
        rows = 0
        with open(path) as handle:
            if handle.readline().rstrip("\n").split("\t") != ["pin", "slew_ps"]:
                raise CheckError("%s has an unread header" % path)
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    pin, slew = fields[0], float(fields[1])
                except (IndexError, ValueError):
                    raise CheckError("%s:%d: unread line" % (path, number))
                if len(fields) != 2:
                    raise CheckError("%s:%d: unread line" % (path, number))
                rows += 1
                if not 0.0 < slew < 1e6:
                    unmeasured.append(pin)
                    continue
                scope = "partition" if "/" in pin and pin.split("/")[0] in args.partition_instance else "top"
                limit = limits.get(scope)
                if limit is None:
                    continue
                counts[scope] += 1
                worst = max(worst, (slew, pin))
                if slew > limit:
                    over.append((slew, pin, limit))
        if rows != report["clock_pins"]:
            faults.append("%s: %d pins in %s, the session counted %d" % (name, rows, path, report["clock_pins"]))
        if unmeasured:
            faults.append("%s: %d clock-tree pins without a measured slew, such as %s" % (name, len(unmeasured), unmeasured[0]))
        for scope, count in sorted(counts.items()):
            if count == 0:
                faults.append("%s: no %s clock-tree pin under the limit" % (name, scope))
        count = sum(counts.values())
        over.sort(reverse=True)
        lines.append("%s: %d clock-tree pins (%s), worst %.1f ps at %s, %d over their limit"
                     % (name, count, ", ".join("%s %d" % item for item in sorted(counts.items())),
                        worst[0], worst[1] or "none", len(over)))
        figures.append("%s %.1f ps (%d pins)" % (name, worst[0], count))
        if over:
            faults.append("%s: %d clock pins over the slew limit, the worst %s at %.1f ps (limit %.0f)"
                          % (name, len(over), over[0][1], over[0][0], over[0][2]))
    figure = "%s; limit %s" % (", ".join(figures),
                               ", ".join("%s %.0f ps" % item for item in sorted(limits.items())))
    if notes:
        figure += " (%s)" % ", ".join("no clock tree" if "no clock tree" in note else "estimated wires"
                                      for note in sorted(notes))
    return faults, lines + ["note: " + note for note in sorted(notes)], figure


CHECKS = {
    "utilization": check_utilization,
    "slvt": check_slvt,
    "channels": check_channels,
    "clock-tree": check_clock_tree,
    "clock-slew": check_clock_slew,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--limit", type=float)
    parser.add_argument("--copies", action="append", default=[])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--partition")
    parser.add_argument("--partition-instance", action="append", default=[])
    parser.add_argument("--count", type=int)
    parser.add_argument("--rows", type=int, default=1)
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--insertion", action="append", default=[])
    parser.add_argument("--skew", type=float)
    parser.add_argument("--constraints", action="append", default=[])
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    label = args.check.replace("-", "_")
    try:
        cells, sites = read_lef_cells(args.lef)
        faults, lines, figure = CHECKS[args.check](args, cells, sites)
    except (CheckError, OSError, ValueError, KeyError) as error:
        faults, lines, figure = ["cannot run: %s" % error], [], "not measured"
    for line in lines:
        print("%s: %s" % (label, line))
    if faults is None:
        write_result(args.result, "N/A", figure, lines)
        print("%s: N/A %s" % (label, figure))
        return 0
    for fault in faults:
        print("%s: FAIL %s" % (label, fault))
    write_result(args.result, not faults, figure, faults + lines)
    print("%s: %s %s" % (label, "PASS" if not faults else "FAIL", figure))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
