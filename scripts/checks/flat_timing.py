#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import write_result  # noqa: E402

KEYS = {
    "corner": str, "mode": str, "parasitics": str, "clocks": str, "partitions": int,
    "unannotated_drivers": int, "setup_wns_ps": float, "setup_tns_ps": float, "hold_wns_ps": float,
    "hold_tns_ps": float, "clock_sinks": int, "clock_pins": int, "partition_ports": int,
}

# Partition port classes, by the start of the port's name.
PORT_CLASSES = [
    ("tap", ("tap_",)), ("map_req", ("map_req_",)), ("cfg", ("cfg_",)), ("rst_n", ("rst_n",)),
    ("scan_in", ("scan_in",)), ("flag_tap", ("flag_tap",)), ("map_rsp", ("map_rsp_", "map_busy")),
    ("scan_out", ("scan_out",)),
]

# Input classes held to their hold minimum plus the margin, and the Tcl
# variables that the constraints give them in.
MINIMA = [("tap", "partition_min_tap"), ("map_req", "partition_min_map_req"), ("cfg", "partition_min_cfg"),
          ("rst_n", "partition_min_rst")]
MARGIN = "partition_hold_margin"


def read_minima(path):
    """The hold minima and margin in ps, as a Tcl session reads them from the constraints."""
    if not os.path.exists(path):
        raise ValueError("%s is missing" % path)
    names = [MARGIN] + [variable for _, variable in MINIMA]
    script = "source $env(MINIMA_SOURCE)\n" + "".join(
        "if {[info exists %s]} { puts \"minima: %s $%s\" } else { puts \"minima: %s unset\" }\n" % (name, name, name, name)
        for name in names)
    try:
        session = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60,
                                 env=dict(os.environ, MINIMA_SOURCE=path))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ValueError("%s could not be read by tclsh: %s" % (path, error))
    if session.returncode:
        raise ValueError("%s could not be read by tclsh: %s" % (path, session.stderr.strip() or "exit %d" % session.returncode))
    values = {}
    for line in session.stdout.splitlines():
        if not line.startswith("minima: "):
            continue
        name, _, value = line[len("minima: "):].partition(" ")
        try:
            number = float(value)
        except ValueError:
            number = math.nan
        if not math.isfinite(number):
            raise ValueError("%s: %s is %s, not a time in ps" % (path, name, value.strip() or "empty"))
        values[name] = number
    missing = [name for name in names if name not in values]
    if missing:
        raise ValueError("%s: no value read for %s" % (path, ", ".join(missing)))
    return values


def read_report(path):
    """The key and value lines of one session, all of them and nothing else."""
    if not os.path.exists(path):
        raise ValueError("%s is missing" % path)
    values = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end"]:
                ended = True
                continue
            if len(words) != 2 or words[0] not in KEYS:
                raise ValueError("%s:%d: unread line %r" % (path, number, line.rstrip()))
            values[words[0]] = KEYS[words[0]](words[1])
    missing = sorted(set(KEYS) - set(values))
    if missing or not ended:
        raise ValueError("%s is incomplete: %s" % (path, ", ".join(missing) or "no end line"))
    return values


def read_names(path, column=0, skip_header=True):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return {line.split("\t")[column].strip() for line in lines[1 if skip_header else 0:] if line.strip()}


def unannotated_clock_drivers(prefix, clock_ports):
    """Clock pins and clock ports that the parasitics left out."""
    path = prefix + ".unannotated.txt"
    if not os.path.exists(path):
        raise ValueError("%s is missing" % path)
    clock_pins = read_names(prefix + ".slews.tsv")
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith(" "):
                names.add(line.strip())
    return sorted(name for name in names if name in clock_pins or name in clock_ports)


def read_references(prefix):
    """The registers that the top's port budgets count from, one row a clock and pin."""
    path = prefix + ".references.tsv"
    if not os.path.exists(path):
        raise ValueError("%s is missing" % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                row["late_ps"] = float(row["late_ps"])
            except (KeyError, ValueError):
                raise ValueError("%s:%d: unread line" % (path, number))
            rows.append(row)
    return rows


def port_class(port):
    for name, prefixes in PORT_CLASSES:
        if port.startswith(prefixes):
            return name
    return None


def read_ports(prefix):
    """The partition port rows of one session, grouped by class."""
    path = prefix + ".ports.tsv"
    if not os.path.exists(path):
        raise ValueError("%s is missing" % path)
    classes = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            name = port_class(row.get("port", ""))
            if name is None:
                continue
            if row.get("reference") == "untimed":
                classes.setdefault(name, []).append(None)
                continue
            if len(fields) != len(header):
                raise ValueError("%s:%d: unread line" % (path, number))
            for key in ("early_ps", "late_ps", "window_ps", "hold_slack_ps", "setup_slack_ps"):
                row[key] = float(row[key])
            classes.setdefault(name, []).append(row)
    return classes


def port_lines(name, classes):
    """One line a port class and check: the earliest input arrival and the
    top's latest hold requirement at outputs, and at a slow corner the latest
    arrival too, each the extreme over every pin of every placement."""
    lines = []
    for label, _ in PORT_CLASSES:
        rows = classes.get(label, [])
        timed = [row for row in rows if row]
        untimed = ", %d untimed" % (len(rows) - len(timed)) if len(rows) > len(timed) else ""
        if not timed:
            lines.append("%-13s %-9s %4d pins, all untimed" % (name, label, len(rows)))
            continue
        direction = timed[0]["direction"]
        window = max(row["window_ps"] for row in timed)
        hold = min(row["hold_slack_ps"] for row in timed)
        if direction == "input":
            early = min(timed, key=lambda row: row["early_ps"])
            figure = "earliest %+7.1f ps (%s from %s)" % (
                early["early_ps"], early["instance"] + "/" + early["port"], early["start"])
        else:
            early = max(timed, key=lambda row: row["early_ps"])
            figure = "held until %+7.1f ps (%s into %s, %s, hold time %s ps)" % (
                early["early_ps"], early["instance"] + "/" + early["port"], early["end"], early["end_clock"],
                early["hold_time_ps"])
        lines.append("%-13s %-9s %-6s %4d pins%s  hold: %s  window %.1f ps  slack %+.1f ps" % (
            name, label, direction, len(timed), untimed, figure, window, hold))
        if name.endswith("slow"):
            late = max(timed, key=lambda row: row["late_ps"])
            setup = min(row["setup_slack_ps"] for row in timed)
            lines.append("%-13s %-9s %-6s %4d pins%s  setup: latest %+7.1f ps (%s)  slack %+.1f ps" % (
                name, label, direction, len(timed), untimed, late["late_ps"], late["instance"] + "/" + late["port"],
                setup))
    return lines


def judge_minima(minima, earliest):
    """One line a held input class and the faults: the earliest arrival at the
    fast corner over every mode must not lie inside its minimum plus the margin."""
    lines = []
    faults = []
    margin = minima[MARGIN]
    for label, variable in MINIMA:
        minimum = minima[variable]
        if label not in earliest:
            faults.append("hold minima: %s inputs have no timed pin at the fast corner" % label)
            continue
        arrival, run, row = earliest[label]
        room = round(arrival - minimum - margin, 6)
        where = "%s fast, %s from %s" % (run, row["instance"] + "/" + row["port"], row["start"])
        lines.append("%-8s earliest %+6.1f ps (%s)  minimum %g ps  margin %g ps  room %+.1f ps" % (
            label, arrival, where, minimum, margin, room))
        if room < 0:
            faults.append("hold minima: %s earliest %+.1f ps (%s) lies %.1f ps inside minimum %g ps plus margin %g ps" % (
                label, arrival, where, -room, minimum, margin))
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="report prefix of one mode and corner")
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--clock-port", action="append", default=["clk"])
    parser.add_argument("--minima", required=True, help="the constraints that set the partition's hold minima")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    faults = []
    notes = []
    rows = []
    ports = []
    reference_lines = []
    earliest = {}
    try:
        minima = read_minima(args.minima)
    except ValueError as error:
        minima = None
        faults.append(str(error))
    for prefix in args.run:
        try:
            report = read_report(prefix + ".txt")
            missing = unannotated_clock_drivers(prefix, set(args.clock_port))
            classes = read_ports(prefix)
            references = read_references(prefix)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        name = "%s %s" % (report["mode"], report["corner"])
        rows.append((name, report))
        # The top's constraints name one of the top's own registers once the
        # tree is built, as its sign-off reads them.
        if report["clocks"] == "propagated" and not references:
            faults.append("%s: no port budget counts from a reference register" % name)
        for row in references:
            reference_lines.append("%-13s %-8s %s (%s, late %.1f ps)" % (
                name, row["clock"], row["pin"], row["level"], row["late_ps"]))
            if row["level"] != "top":
                faults.append("%s: %s port budgets count from %s, a register of partition %s, not of the top" % (
                    name, row["clock"], row["pin"], row["level"]))
        if report["partitions"] and not report["partition_ports"]:
            faults.append("%s: no partition port was timed" % name)
        if report["corner"] != "typical":
            ports.extend(port_lines(name, classes))
        if report["corner"] == "fast":
            for label, _ in MINIMA:
                for row in classes.get(label, []):
                    if row and (label not in earliest or row["early_ps"] < earliest[label][0]):
                        earliest[label] = (row["early_ps"], report["mode"], row)
        if report["partitions"] != args.partitions:
            faults.append("%s: %d partition instances read, expected %d" % (name, report["partitions"], args.partitions))
        if report["clock_sinks"] == 0:
            faults.append("%s: no clock sinks found" % name)
        if missing:
            faults.append("%s: %d clock drivers without parasitics, such as %s" % (name, len(missing), missing[0]))
        if report["corner"] == "typical":
            continue
        for side in ("setup", "hold"):
            if report[side + "_wns_ps"] < 0:
                faults.append("%s: %s WNS %.1f ps, TNS %.1f ps" % (name, side, report[side + "_wns_ps"], report[side + "_tns_ps"]))

    print("flat_timing: %-13s %10s %10s %10s %10s  %s" % ("run", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "basis"))
    for name, report in rows:
        print("flat_timing: %-13s %10.1f %10.1f %10.1f %10.1f  %s parasitics, %s clocks, %d unannotated drivers%s"
              % (name, report["setup_wns_ps"], report["setup_tns_ps"], report["hold_wns_ps"], report["hold_tns_ps"],
                 report["parasitics"], report["clocks"], report["unannotated_drivers"],
                 ", for slew only" if report["corner"] == "typical" else ""))
    timed = [report for _, report in rows if report["corner"] != "typical"]
    if timed:
        setup = min(report["setup_wns_ps"] for report in timed)
        hold = min(report["hold_wns_ps"] for report in timed)
        setup_tns = min(report["setup_tns_ps"] for report in timed)
        hold_tns = min(report["hold_tns_ps"] for report in timed)
        basis = sorted({"%s parasitics, %s clocks" % (report["parasitics"], report["clocks"]) for report in timed})
        figure = "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (%s)" % (
            setup, setup_tns, hold, hold_tns, "; ".join(basis))
        if any(report["parasitics"] != "extracted" for report in timed):
            notes.append("parasitics are estimated from the placement, not extracted from routed wires")
        if any(report["clocks"] != "propagated" for report in timed):
            notes.append("data paths are timed on ideal clocks, because the layout has no clock tree yet")
    else:
        figure = "no run could be read"
        faults.append("no run could be read")
    for line in reference_lines:
        print("flat_timing: reference " + line)
    for line in ports:
        print("flat_timing: ports " + line)
    if minima is not None:
        if any(report["corner"] == "fast" for _, report in rows):
            lines, misses = judge_minima(minima, earliest)
            for line in lines:
                print("flat_timing: minima " + line)
            faults.extend(misses)
        else:
            faults.append("hold minima: no fast corner run was read")
        notes.append("hold minima: scan_in keeps 0 from the top's scan_in ports and is not held to the margin")
        notes.append("hold minima: the flags' minimum output delay is not judged, because its rule compares the "
                     "partition's own hold check with flat timing and these sessions time the flat block only")
    for note in notes:
        print("flat_timing: note: " + note)
    for fault in faults:
        print("flat_timing: FAIL " + fault)
    write_result(args.result, not faults, figure, faults + ["note: " + note for note in notes])
    print("flat_timing: %s %s" % ("PASS" if not faults else "FAIL", figure))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
