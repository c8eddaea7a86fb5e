#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db


class CompareError(Exception):
    pass


def read_layer_map(path):
    """(layer, datatype): (name, purpose) from the kit's layer map."""
    names = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError("cannot read layer map %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise CompareError("layer map %s line %d not read: %s" % (path, number, line.strip()))
        names[(int(words[2]), int(words[3]))] = (words[0], words[1])
    if not names:
        raise CompareError("layer map %s holds no layer" % path)
    return names


def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("cannot read %s: %s" % (path, (str(error).splitlines() or ["no reason given"])[0]))
    cell = layout.cell(top)
    if cell is None:
        raise CompareError("%s has no cell %s" % (path, top))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def flat_region(cell, layers, key):
    if key not in layers:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(layers[key]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS before the change")
    parser.add_argument("second", help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's layer map: name, purpose, layer, datatype")
    parser.add_argument("--free", help="masks that may change, by name; with it every other layer must be unchanged")
    parser.add_argument("--result", help="file that gets the report as well")
    parser.add_argument("--changed-boxes", help="file that gets the box of every changed shape, by layer, in um")
    args = parser.parse_args()

    report = []
    try:
        names = read_layer_map(args.layer_map)
        started = time.time()
        first, first_cell, first_layers = read_layout(args.first, args.top)
        second, second_cell, second_layers = read_layout(args.second, args.top)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise CompareError("database units differ: %g and %g um" % (first.dbu, second.dbu))
        square = first.dbu * first.dbu

        # XOR BY LAYER
        changed_masks = set()
        unchanged_masks = set()
        changed_layers = []
        changed_boxes = []
        for key in sorted(set(first_layers) | set(second_layers)):
            name, purpose = names.get(key, ("unmapped", "%d/%d" % key))
            region_first = flat_region(first_cell, first_layers, key)
            region_second = flat_region(second_cell, second_layers, key)
            difference = region_first ^ region_second
            state = "unchanged" if difference.is_empty() else "changed"
            report.append("%-9s %-9s %-10s %-9s %12.4f um2   shapes %d / %d" % (
                "%d/%d" % key, name, purpose, state, difference.area() * square,
                region_first.count(), region_second.count()))
            if state == "changed":
                changed_layers.append(name if purpose == "drawing" else "%s %s" % (name, purpose))
                for polygon in difference.merged().each():
                    box = polygon.bbox().to_dtype(first.dbu)
                    changed_boxes.append("%s %.4f %.4f %.4f %.4f" % (name, box.left, box.bottom, box.right, box.top))
            if purpose == "drawing":
                (unchanged_masks if state == "unchanged" else changed_masks).add(name)
        unchanged_masks -= changed_masks
    except CompareError as error:
        print("gds_layers: %s" % error, file=sys.stderr)
        return 1

    report.append("masks changed: %s" % (" ".join(sorted(changed_masks)) or "none"))
    report.append("masks unchanged: %s" % (" ".join(sorted(unchanged_masks)) or "none"))
    others = [layer for layer in changed_layers if layer not in changed_masks]
    if others:
        report.append("other layers changed: %s" % ", ".join(others))
    failed = False
    if args.free is not None:
        free = args.free.replace(",", " ").split()
        unknown = [name for name in free if name not in {value[0] for value in names.values()}]
        broken = [layer for layer in changed_layers if layer not in free]
        failed = bool(unknown or broken)
        if unknown:
            report.append("FAIL: free masks not in the layer map: %s" % " ".join(unknown))
        if broken:
            report.append("FAIL: masks outside the free ones changed: %s" % ", ".join(broken))
        if not failed:
            report.append("PASS: only free masks changed (free: %s)" % " ".join(free))
    report.append("compared %s and %s, cell %s flattened, in %.1f s" % (
        args.first, args.second, args.top, time.time() - started))
    text = "\n".join(report)
    print(text)
    if args.result:
        with open(args.result, "w") as handle:
            handle.write(text + "\n")
    if args.changed_boxes:
        with open(args.changed_boxes, "w") as handle:
            handle.write("".join(line + "\n" for line in changed_boxes))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
