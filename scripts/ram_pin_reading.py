#!/usr/bin/env python3
"""Reading of a layout's GDS at its RAMs, for a run record.

For every instance of the RAM (at any depth, so a top's GDS shows its own
RAMs and those inside its partitions), the M4 shapes of the grid vias on
the RAM's supply pins are read against every other M4 shape near them.
A place is a grid via whose M4 shape stands closer than the spacing given
(--spacing, um) to another M4 shape beside it (their extents overlap in
the other direction) without touching it; vias nearer than that to a
shape's corner only are counted apart. The RAM's own
layout is empty, so its pins are taken from its abstract (--lef) and put
in place by each instance's transformation.

This is a reading for the record, not a sign-off check: it measures one
class of shape pair and says nothing of any other rule.

It prints one line per RAM instance and a total, and fails if the GDS,
the abstract or the RAM cell cannot be read, or if no grid via is found.
"""
import argparse
import re
import sys

import klayout.db as db

M4 = (40, 0)
V4 = (45, 0)


class ReadingError(Exception):
    pass


def read_pins(path, macro):
    """The macro's M4 pin boxes in its own coordinates, in microns:
    (signal boxes, supply boxes), and its width and height."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadingError("cannot read %s: %s" % (path, error))
    match = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        raise ReadingError("%s has no macro %s" % (path, macro))
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ReadingError("macro %s in %s has no SIZE" % (macro, path))
    signal, supply = [], []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin.group(2))
        boxes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                boxes.append(tuple(float(word) for word in words[1:5]))
        if use and use.group(1) in ("POWER", "GROUND"):
            supply.extend(boxes)
        else:
            signal.extend(boxes)
    if not signal or not supply:
        raise ReadingError("macro %s in %s: %d signal and %d supply boxes on M4" % (macro, path, len(signal), len(supply)))
    return signal, supply, float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the RAM's abstract")
    parser.add_argument("--ram", required=True, help="the RAM's cell name")
    parser.add_argument("--spacing", type=float, default=0.040, help="um")
    parser.add_argument("--reach", type=float, default=0.3, help="um around each RAM that is read")
    args = parser.parse_args()
    try:
        reading(args)
    except ReadingError as error:
        sys.exit("ram_pin_reading: FAIL %s" % error)


def reading(args):
    signal_pins, supply_pins, width, height = read_pins(args.lef, args.ram)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise ReadingError("cannot read %s: %s" % (args.gds, (str(error).splitlines() or ["no reason given"])[0]))
    top = layout.cell(args.top)
    if top is None:
        raise ReadingError("%s has no cell %s" % (args.gds, args.top))
    ram = layout.cell(args.ram)
    if ram is None:
        raise ReadingError("%s has no cell %s" % (args.gds, args.ram))
    m4 = layout.find_layer(*M4)
    v4 = layout.find_layer(*V4)
    if m4 is None or v4 is None:
        raise ReadingError("%s has no M4 (40/0) or V4 (45/0) layer" % args.gds)
    dbu = layout.dbu
    spacing = round(args.spacing / dbu)
    reach = round(args.reach / dbu)
    # Via cells: cells that hold a V4 cut and M4.
    via_cells = {index for index in range(layout.cells())
                 if not layout.cell(index).shapes(v4).is_empty() and not layout.cell(index).shapes(m4).is_empty()}

    def placed(box, trans):
        return trans * db.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))

    instances = top.begin_instances_rec()
    instances.targets = [ram.cell_index()]
    total_vias = 0
    total_places = 0
    total_corners = 0
    lines = []
    while not instances.at_end():
        if instances.inst_cell().cell_index() == ram.cell_index():
            trans = instances.trans() * instances.inst_trans()
            path = "/".join([layout.cell(element.inst().cell_index).name
                             for element in instances.path()] + [layout.cell(instances.inst_cell().cell_index()).name])
            outline = placed((0, 0, width, height), trans)
            supply = db.Region([placed(box, trans) for box in supply_pins])
            signal_edge = db.Region([placed(box, trans) for box in signal_pins]).bbox()
            side = "west" if signal_edge.center().x < outline.center().x else "east"
            window = outline.enlarged(reach, reach)
            grid_via_m4 = []
            other_m4 = []
            shapes = top.begin_shapes_rec_touching(m4, window)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if shapes.cell_index() in via_cells and supply.interacting(db.Region(box)).count():
                    grid_via_m4.append(box)
                else:
                    other_m4.append(box)
                shapes.next()
            others = db.Region(other_m4)
            places = []
            corners = []
            for box in grid_via_m4:
                near = others.interacting(db.Region(box.enlarged(spacing - 1, spacing - 1)))
                for other in near.each():
                    other_box = other.bbox()
                    dx = max(0, other_box.left - box.right, box.left - other_box.right)
                    dy = max(0, other_box.bottom - box.top, box.bottom - other_box.top)
                    if dy == 0 and 0 < dx < spacing or dx == 0 and 0 < dy < spacing:
                        places.append((box, other_box, dx * dbu, dy * dbu))
                        break
                    if dx > 0 and dy > 0 and dx * dx + dy * dy < spacing * spacing:
                        corners.append((box, other_box))
            total_vias += len(grid_via_m4)
            total_places += len(places)
            total_corners += len(corners)
            first = ""
            if places:
                box, other_box, dx, dy = places[0]
                first = "; first at (%.3f, %.3f): via M4 x %.3f-%.3f, other x %.3f-%.3f, %.0f nm apart in x" % (
                    box.left * dbu, box.bottom * dbu, box.left * dbu, box.right * dbu,
                    other_box.left * dbu, other_box.right * dbu, (dx or dy) * 1000)
            lines.append("%s at (%.3f, %.3f) pins %s: %d grid via M4 shapes, %d places under %.0f nm side by side, "
                         "%d corner to corner%s" % (
                             path, outline.left * dbu, outline.bottom * dbu, side, len(grid_via_m4), len(places),
                             args.spacing * 1000, len(corners), first))
        instances.next()
    for line in sorted(lines):
        print(line)
    if not lines:
        raise ReadingError("no instance of %s under %s" % (args.ram, args.top))
    if total_vias == 0:
        raise ReadingError("no grid via M4 shape on a RAM supply pin under %s" % args.top)
    print("ram_pin_reading: %s: %d RAMs, %d grid via M4 shapes, %d places under %.0f nm side by side, "
          "%d corner to corner" % (args.gds, len(lines), total_vias, total_places, args.spacing * 1000, total_corners))


if __name__ == "__main__":
    main()
