#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instances(cell):
    found = []
    for inst in cell.each_inst():
        found.append((inst.cell.name, str(inst.trans), inst.na, inst.nb, str(inst.a), str(inst.b)))
    return sorted(found)


def differences(cell_a, cell_b, layers_a, layers_b):
    """What differs between two cells of the same name, on their own level."""
    found = []
    for key in sorted(set(layers_a) | set(layers_b)):
        region_a = db.Region(cell_a.shapes(layers_a[key])) if key in layers_a else db.Region()
        region_b = db.Region(cell_b.shapes(layers_b[key])) if key in layers_b else db.Region()
        if not (region_a ^ region_b).is_empty():
            found.append("layer %d/%d" % key)
    if instances(cell_a) != instances(cell_b):
        found.append("instances")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--revision", required=True, help="GDS of the revision under check")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", action="append", default=[], help="a cell that the revision may change")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    faults = []
    layout_a = db.Layout()
    layout_b = db.Layout()
    try:
        layout_a.read(args.base)
        layout_b.read(args.revision)
    except RuntimeError as error:
        faults.append("unreadable GDS: %s" % error)
    compared = 0
    if not faults:
        layers_a = layers(layout_a)
        layers_b = layers(layout_b)
        for name in [args.top] + args.changed:
            if not layout_a.has_cell(name) or not layout_b.has_cell(name):
                faults.append("cell %s is missing from one of the GDS files" % name)
        names_a = {cell.name for cell in layout_a.each_cell()}
        names_b = {cell.name for cell in layout_b.each_cell()}
        for name in sorted((names_a & names_b) - set(args.changed)):
            found = differences(layout_a.cell(name), layout_b.cell(name), layers_a, layers_b)
            compared += 1
            if found:
                faults.append("cell %s differs: %s" % (name, ", ".join(found[:4])))
        # A cell of one file alone may only be a library cell used inside a changed cell.
        for singles, layout in (sorted(names_a - names_b), layout_a), (sorted(names_b - names_a), layout_b):
            for single in singles:
                parents = {layout.cell(index).name for index in layout.cell(single).each_parent_cell()}
                if parents - set(args.changed):
                    faults.append("cell %s of one file alone is placed in %s" % (single, " ".join(sorted(parents))))
    if compared == 0 and not faults:
        faults.append("no cell was compared")

    if faults:
        line = "FAIL %s: %s" % (args.top, "; ".join(faults[:6]))
    else:
        line = "PASS %s: %d cells the same on their own level, %s free to differ" % (
            args.top, compared, " ".join(args.changed) or "no cell")
    with open(args.result, "w") as handle:
        handle.write(line + "\n")
    print("gds_frozen: " + line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
