import argparse
import csv
import os
import re
import sys

CLASSES = ["scan_shift", "port_input", "port_output", "ram_pin", "partition_pin", "register_pair", "other"]


def read_runs(folder, level):
    runs = {}
    for mode in ("func", "shift"):
        for corner in ("fast", "slow"):
            path = os.path.join(folder, f"{level}_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                sys.exit(f"hold_causes: {path} is missing")
            with open(path) as handle:
                runs[mode, corner] = {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}
    return runs


def read_buffers(folder, level):
    path = os.path.join(folder, f"{level}_func_fast.buffers.tsv")
    buffers = {}
    with open(path) as handle:
        for line in handle:
            name, _, ends = line.rstrip("\n").partition("\t")
            buffers[name] = [end for end in ends.split(",") if end]
    return buffers


def group_of(name):
    # Ports by bus, partition pins by their prefix, registers and RAMs by unit.
    if "/" not in name and "." not in name:
        port = re.sub(r"\[.*", "", name)
        for prefix in ("pix_", "axi_"):
            if port.startswith(prefix):
                return f"port {prefix}*"
        return f"port {port}"
    if name.startswith("u_group"):
        pin = re.sub(r"\[.*", "", name.partition("/")[2])
        prefix = re.match(r"[a-z]+_?", pin).group(0)
        return f"partition {prefix}" + ("*" if prefix.endswith("_") else "")
    if ".u_macro/" in name:
        return "queue RAM"
    unit = re.sub(r"\d+$", "", name.split(".")[0])
    return unit


def unit_table(writer, level, runs, buffers):
    # Each endpoint's start and end, its skew and slack at the fast corner of
    # its mode, and the modes and corners where it misses without its buffers.
    writer.writerow(["level", "start", "end", "hold_buffers", "endpoints", "needed", "needed_in",
                     "skew_ps", "bare_slack_ps", "buffer_delay_ps", "slack_ps"])
    pairs = {}
    for name, ends in buffers.items():
        for end in ends:
            key = ("shift", "fast") if end.endswith("/SI") else ("func", "fast")
            row = runs[key].get(end)
            if row is None or row["class"] == "untimed":
                row = runs["func", "fast"].get(end)
            if row is None or row["class"] == "untimed":
                continue
            pair = (group_of(row["start"]), group_of(end))
            entry = pairs.setdefault(pair, {"buffers": set(), "ends": {}})
            entry["buffers"].add(name)
            entry["ends"][end] = row
    owner = {}
    for pair in sorted(pairs, key=lambda pair: -len(pairs[pair]["buffers"])):
        for name in pairs[pair]["buffers"]:
            owner.setdefault(name, pair)
    for pair in sorted(pairs, key=lambda pair: -len(pairs[pair]["buffers"])):
        ends = pairs[pair]["ends"]
        missed = {}
        skews, bares, delays, slacks = [], [], [], []
        for end, row in ends.items():
            for key, rows in runs.items():
                other = rows.get(end)
                if other and other["slack_ps"] and float(other["slack_ps"]) - float(other["buffer_delay_ps"]) < 0:
                    missed.setdefault(key, set()).add(end)
            slack = float(row["slack_ps"])
            bares.append(slack - float(row["buffer_delay_ps"]))
            slacks.append(slack)
            if int(row["buffers"]):
                delays.append(float(row["buffer_delay_ps"]) / int(row["buffers"]))
            launch = row["launch_clock_ps"] or row.get("start_arrival_ps", "")
            if launch and row["capture_clock_ps"]:
                skews.append(float(row["capture_clock_ps"]) - float(launch))
        needed = set().union(*missed.values()) if missed else set()
        mean = lambda values: f"{sum(values) / len(values):.1f}" if values else ""
        writer.writerow([
            level, pair[0], pair[1],
            sum(1 for value in owner.values() if value == pair),
            len(ends), len(needed),
            " ".join(f"{mode}/{corner}:{len(missed[mode, corner])}" for mode, corner in sorted(missed)),
            mean(skews), mean(bares), mean(delays), mean(slacks),
        ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--units", action="store_true",
                        help="group the buffered endpoints by the unit or port that starts and ends each path")
    arguments = parser.parse_args()

    if arguments.units:
        writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
        for level in arguments.level:
            unit_table(writer, level, read_runs(arguments.folder, level), read_buffers(arguments.folder, level))
        return

    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    writer.writerow(["level", "class", "hold_buffers", "buffered_endpoints", "needed", "margin_only",
                     "in_worst_200", "worst_slack_ps", "mean_skew_ps"])
    for level in arguments.level:
        runs = read_runs(arguments.folder, level)
        buffers = read_buffers(arguments.folder, level)
        endpoints = set()
        for rows in runs.values():
            endpoints.update(rows)

        # CLASS OF EACH ENDPOINT
        classes = {}
        needed = {}
        worst = {}
        skew = {}
        for endpoint in endpoints:
            # The class comes from the fast corner, in shift mode for SI
            # pins. Flops behind a clock gate that scan_en holds open are
            # untimed in that session, so their SI pins fall back on the
            # functional mode, which times the same pin and clock tree.
            keys = [("shift", "fast"), ("func", "fast")] if endpoint.endswith("/SI") else [("func", "fast")]
            row = None
            for key in keys:
                candidate = runs[key].get(endpoint)
                if candidate and candidate["class"] != "untimed":
                    row = candidate
                    break
            classes[endpoint] = row["class"] if row else "other"
            # Slack without the hold buffers on the path, in the worst mode and corner.
            bare = []
            for rows in runs.values():
                other = rows.get(endpoint)
                if other and other["slack_ps"]:
                    bare.append(float(other["slack_ps"]) - float(other["buffer_delay_ps"]))
                if other and other["worst"] == "1":
                    worst[endpoint] = min(worst.get(endpoint, 1e9), float(other["slack_ps"]))
            needed[endpoint] = bool(bare) and min(bare) < 0
            if row and row["launch_clock_ps"] and row["capture_clock_ps"]:
                skew[endpoint] = float(row["capture_clock_ps"]) - float(row["launch_clock_ps"])

        buffer_class = {}
        for name, ends in buffers.items():
            found = [classes.get(end, "other") for end in ends]
            buffer_class[name] = min(found, key=CLASSES.index) if found else "other"

        buffered = {end for ends in buffers.values() for end in ends}
        for name in CLASSES:
            members = [end for end in endpoints if classes[end] == name]
            with_buffers = [end for end in members if end in buffered]
            skews = [skew[end] for end in with_buffers if end in skew]
            worst_members = [worst[end] for end in members if end in worst]
            writer.writerow([
                level, name,
                sum(1 for value in buffer_class.values() if value == name),
                len(with_buffers),
                sum(1 for end in with_buffers if needed[end]),
                sum(1 for end in with_buffers if not needed[end]),
                len(worst_members),
                f"{min(worst_members):.1f}" if worst_members else "",
                f"{sum(skews) / len(skews):.1f}" if skews else "",
            ])


if __name__ == "__main__":
    main()
