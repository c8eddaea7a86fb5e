#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    counts = {"PASS": 0, "FAIL": 0, "N/A": 0}
    print("project checks on %s" % args.stage)
    for check in args.checks:
        path = os.path.join(args.results, check + ".txt")
        line = ""
        if os.path.exists(path):
            with open(path) as handle:
                line = handle.readline().strip()
        status, _, figure = line.partition(" ")
        if status not in counts:
            status, figure = "FAIL", "left no result (see %s)" % os.path.dirname(os.path.abspath(args.results))
        counts[status] += 1
        print("%-4s %-16s %s" % (status, check, figure))
    closing = "%d passed, %d failed" % (counts["PASS"], counts["FAIL"])
    if counts["N/A"]:
        closing += ", %d not applicable" % counts["N/A"]
    print(closing)
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
