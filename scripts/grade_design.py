#!/usr/bin/env python3
"""Writes a design description at another speed grade.

The sign-off's bench applies the first clock's period, and the fast grade's
configurations need the bench at that grade's period. Everything else of
the description (files, bench runs, resets, paths) is copied as it stands,
so the grade's description cannot drift from the committed one. A claimed
throughput scales with the clock.

    grade_design.py --design design.json --period-ns 0.909 --out build/grades/fast/design.json
"""
import argparse
import json
import sys


def fail(message):
    print(f"grade_design: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{args.design} can't be read: {error}")

    clocks = design.get("clocks")
    if not clocks:
        fail(f"{args.design} names no clock")
    main_clock = clocks[0]
    old_period = main_clock.get("period_ns")
    if not isinstance(old_period, (int, float)) or old_period <= 0:
        fail(f"{args.design}: the first clock has no period")
    if args.period_ns <= 0:
        fail(f"a period of {args.period_ns} ns is no period")
    scale = old_period / args.period_ns
    # The core clock sets the grade; every clock of the description keeps
    # its ratio to it.
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            if isinstance(clock.get(key), (int, float)):
                clock[key] = round(clock[key] / scale, 6)

    goal = design.get("goal") or {}
    if goal.get("figure") == "bench_gpixel_per_s" and isinstance(goal.get("claimed"), (int, float)):
        goal["claimed"] = round(goal["claimed"] * scale, 3)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out}: {args.design} at {args.period_ns} ns (was {old_period} ns)")


if __name__ == "__main__":
    main()
