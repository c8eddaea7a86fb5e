#!/usr/bin/env python3
import argparse
import json
import re
import sys

COUNTED = re.compile(r"note: each (\S+) counts with the ([0-9.]+) mW of its own run")


def figures(folder):
    with open("%s/report.json" % folder) as handle:
        return json.load(handle)["figures"]


def placements(folder, partition):
    count = 0
    with open("%s/power/instances.tsv" % folder) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 1 and fields[1] == partition:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="whole-run power folder of the configuration")
    parser.add_argument("--log", required=True, help="that run's log")
    parser.add_argument("--partition", help="whole-run power folder of the partition, for a top")
    parser.add_argument("--counted", help="the partition's sign-off folder whose power the top's run counted")
    args = parser.parse_args()

    try:
        own = figures(args.run)
        total = own["power_mw"]
        cycles_ns = own["workload_ns"]
        counted = COUNTED.findall(open(args.log).read())
        if args.partition:
            if len(counted) != 1:
                raise ValueError("the log names %d counted partitions, expected one" % len(counted))
            name, window_mw = counted[0][0], float(counted[0][1])
            if not args.counted:
                raise ValueError("a top needs --counted")
            exact_mw = figures(args.counted)["power_mw"]
            if abs(exact_mw - window_mw) > 0.006:
                raise ValueError("the log counts %.2f mW, %s gives %.3f mW" % (window_mw, args.counted, exact_mw))
            window_mw = exact_mw
            copies = placements(args.run, name)
            if copies == 0:
                raise ValueError("instances.tsv has no %s" % name)
            whole_mw = figures(args.partition)["power_mw"]
            total = total - copies * window_mw + copies * whole_mw
            print("power_whole: %.3f mW over %.1f ns (own %.3f mW, %d x %s at %.3f mW over the whole run "
                  "in place of %.3f mW)" % (total, cycles_ns, own["power_mw"] - copies * window_mw, copies, name,
                                            whole_mw, window_mw))
        else:
            if counted:
                raise ValueError("a partition run that counts another block")
            print("power_whole: %.3f mW over %.1f ns" % (total, cycles_ns))
    except (OSError, KeyError, ValueError) as error:
        sys.exit("power_whole: FAIL %s: %s" % (args.run, error))


if __name__ == "__main__":
    main()
