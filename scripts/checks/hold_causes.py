import argparse
import csv
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True)
    arguments = parser.parse_args()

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
