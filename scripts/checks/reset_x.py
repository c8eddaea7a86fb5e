#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import write_result  # noqa: E402

SUMMARY = re.compile(r"reset_x: phase (\d), (\d+) edges, (\d+) unknown reads, (\d+) reads not 0 in reset, (\d+) wrong idle")


def judge(name, prefix):
    """Faults of one run from its log and exit status."""
    faults = []
    log = prefix + ".log"
    if not os.path.exists(log):
        return ["%s: no simulation log" % name], None
    text = open(log).read()
    status = open(prefix + ".exit").read().strip() if os.path.exists(prefix + ".exit") else "missing"
    summary = SUMMARY.search(text)
    if status != "0":
        faults.append("%s: simulator exit status %s" % (name, status))
    if not summary:
        faults.append("%s: no summary line in %s" % (name, log))
    elif any(int(value) for value in summary.groups()[2:]):
        faults.append("%s: %s unknown reads after the release, %s reads not 0 in reset, %s wrong idle values"
                      % ((name,) + summary.groups()[2:]))
    if "XCHECK PASS" not in text.splitlines():
        faults.append("%s: the testbench did not print XCHECK PASS" % name)
    for line in text.splitlines():
        if line.startswith("reset_x: after edge") or line.startswith("reset_x: idle values"):
            faults.append("%s: %s" % (name, line[len("reset_x: "):]))
            if len(faults) > 12:
                break
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=PREFIX of a run's .log and .exit")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    faults = []
    for item in args.run:
        name, _, prefix = item.partition("=")
        run_faults, summary = judge(name, prefix)
        faults += run_faults
        print("reset_x: %-12s %s" % (name, "FAIL" if run_faults else "PASS"))
    figure = "%d runs, %d with unknown or wrong handshake outputs" % (
        len(args.run), len({fault.split(":")[0] for fault in faults}))
    for fault in faults:
        print("reset_x: FAIL " + fault)
    write_result(args.result, not faults, figure, faults)
    print("reset_x: %s %s" % ("PASS" if not faults else "FAIL", figure))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
