#!/usr/bin/env python3
"""Runs the continuous-integration targets, each to its own log, and tallies them."""
import argparse
import subprocess
import sys
import time
from pathlib import Path


def start(target, logs, jobs):
    log = open(logs / f"{target}.log", "w")
    command = ["make", "--no-print-directory", target, f"THREADS={jobs}"]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--background", action="append", default=[], help="a target run beside the others")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # BACKGROUND TARGETS
    running = {}
    for target in args.background:
        running[target] = (start(target, logs, args.threads), time.time())

    # FOREGROUND TARGETS
    results = {}
    for target in args.targets:
        began = time.time()
        process, log = start(target, logs, args.threads)
        code = process.wait()
        log.close()
        results[target] = (code, time.time() - began)
        print(f"{'PASS' if code == 0 else 'FAIL'} {target} ({results[target][1]:.0f} s)", flush=True)
        if code:
            print((logs / f"{target}.log").read_text(errors="replace")[-3000:], flush=True)

    for target, ((process, log), began) in running.items():
        code = process.wait()
        log.close()
        results[target] = (code, time.time() - began)
        print(f"{'PASS' if code == 0 else 'FAIL'} {target} ({results[target][1]:.0f} s)", flush=True)
        if code:
            print((logs / f"{target}.log").read_text(errors="replace")[-3000:], flush=True)

    # SUMMARY
    failed = sum(1 for code, _ in results.values() if code)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
