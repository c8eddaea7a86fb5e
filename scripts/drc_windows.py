#!/usr/bin/env python3
"""Windows that sampled DRC runs took, for a run record.

The sign-off's DRC checks a sample of the die's 10 um windows and keeps
each one as windowN.gds in the run's drc folder, with every shape that
touches it. The window is placed on the die's grid of ceil(W / 10) by
ceil(H / 10) windows from the extent of its via shapes, which the clip
keeps inside the window and its margin. The script prints, for
each run, its verdict, the windows it took and the rules that failed,
then the windows that no run took.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
OTHER_LAYERS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0)]


class WindowError(Exception):
    pass


def die_size(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        raise WindowError("cannot read %s: %s" % (def_path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise WindowError("%s has no UNITS or rectangular DIEAREA" % def_path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def window_cell(path, columns, rows, width, height):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    top = layout.top_cell()
    for layers in (VIA_LAYERS, OTHER_LAYERS):
        boxes = []
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if boxes:
            box = boxes[0]
            for other in boxes[1:]:
                box = box + other
            if box.width() > 2 * width / columns or box.height() > 2 * height / rows:
                continue
            column = min(columns - 1, max(0, int(box.center().x // (width / columns))))
            row = min(rows - 1, max(0, int(box.center().y // (height / rows))))
            return column, row
    raise WindowError("%s: no shape small enough to place the window" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--changed", help="boxes of the changed shapes (layer and four um figures a line), to count the windows over them")
    parser.add_argument("runs", nargs="+", help="sign-off run folders (with drc/ and report.json)")
    args = parser.parse_args()
    try:
        report(args)
    except WindowError as error:
        sys.exit("drc_windows: FAIL %s" % error)


def changed_windows(path, columns, rows, width, height):
    """Grid places of the windows that hold a changed shape."""
    places = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise WindowError("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            left, bottom, right, top = (float(word) for word in words[1:])
        except ValueError:
            raise WindowError("%s line %d not read: %s" % (path, number, line))
        if len(words) != 5:
            raise WindowError("%s line %d not read: %s" % (path, number, line))
        for column in range(int(left // (width / columns)), int(right // (width / columns)) + 1):
            for row in range(int(bottom // (height / rows)), int(top // (height / rows)) + 1):
                places.add((min(columns - 1, column), min(rows - 1, row)))
    if not places:
        raise WindowError("%s holds no changed shape" % path)
    return places


def report(args):
    width, height = die_size(args.def_file)
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    total = columns * rows
    changed = changed_windows(args.changed, columns, rows, width, height) if args.changed else set()
    taken = set()
    for run in args.runs:
        try:
            result = json.load(open(os.path.join(run, "report.json")))
            drc = result["checks"]["drc"]
        except (OSError, ValueError, KeyError) as error:
            raise WindowError("%s: no drc check in report.json (%s)" % (run, error))
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not windows:
            raise WindowError("%s: no window GDS in drc/" % run)
        cells = [window_cell(path, columns, rows, width, height) for path in windows]
        if len(set(cells)) != len(cells):
            raise WindowError("%s: %d windows fall on %d grid places" % (run, len(cells), len(set(cells))))
        sampled = [note for note in drc.get("notes", []) if "windows" in note]
        failed = ["%s: %s" % (item["name"], item.get("text", "")) for item in drc.get("items", []) if item.get("status") != "pass"]
        new = set(cells) - taken
        taken |= set(cells)
        print("%s: drc %s, %d windows (%d not taken before), markers %s; %s" % (
            run, drc.get("status"), len(cells), len(new),
            drc.get("figures", {}).get("drc_violations", {}).get("value"), "; ".join(sampled)))
        if changed:
            print("  over the changed shapes: %d of %d windows" % (len(set(cells) & changed), len(changed)))
        for line in failed:
            print("  failed %s" % line)
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - taken)
    print("drc_windows: %d runs took %d of the die's %d windows (%d x %d of %.3f x %.3f um)" % (
        len(args.runs), len(taken), total, columns, rows, width / columns, height / rows))
    if changed:
        print("drc_windows: windows over the changed shapes: %d of %d taken; never taken: %s" % (
            len(changed & taken), len(changed), " ".join("(%d,%d)" % cell for cell in sorted(changed - taken)) or "none"))
    if missing:
        listed = " ".join("(%d,%d)" % cell for cell in missing[:30])
        print("never taken: %d windows (column, row from the south-west): %s%s" % (
            len(missing), listed, " ..." if len(missing) > 30 else ""))


if __name__ == "__main__":
    main()
