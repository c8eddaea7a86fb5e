#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import struct
import sys
import zlib

import numpy as np

NETS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MISMATCH_MV = 0.01  # the tables carry voltages to 1 uV
MAX_SIDE_PX = 4000
TIES_NAMED = 3

# PALETTE
PAPER = 0
INK = 1
EMPTY = 2
ABOVE = 3
RAMP_FIRST = 4
RAMP_STEPS = 100
FIXED_COLOURS = [(255, 255, 255), (0, 0, 0), (160, 160, 160), (255, 0, 255)]
RAMP_STOPS = [  # fraction of the limit, colour
    (0.0, (255, 255, 229)),
    (0.25, (254, 227, 145)),
    (0.5, (254, 153, 41)),
    (0.75, (217, 72, 1)),
    (1.0, (110, 0, 0)),
]

# LAYOUT IN PIXELS
MARGIN = 8
GAP = 16
BAR_GAP = 12
BAR_HEIGHT = 16
TICK = 5
MARK_RADIUS = 6


class DropMapError(Exception):
    pass


def palette():
    fractions = [stop for stop, _ in RAMP_STOPS]
    ramp = []
    for step in range(RAMP_STEPS):
        fraction = step / (RAMP_STEPS - 1)
        ramp.append(tuple(int(round(np.interp(fraction, fractions, [colour[channel] for _, colour in RAMP_STOPS])))
                          for channel in range(3)))
    return FIXED_COLOURS + ramp


def read_pins(path, net, supply):
    """Drop in volts, location in um and instance of every pin of one table."""
    if not os.path.isfile(path):
        raise DropMapError("%s is missing" % path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise DropMapError("%s is empty" % path)
        header = [name.strip() for name in header]
        for name in COLUMNS:
            if name not in header:
                raise DropMapError("%s: no column '%s' in the header" % (path, name))
        instance_at, x_at, y_at, voltage_at = (header.index(name) for name in ("Instance", "X location", "Y location", "Voltage"))

        instances, points, voltages = [], [], []
        for row in reader:
            line = reader.line_num
            if not row:
                continue
            if len(row) != len(header):
                raise DropMapError("%s:%d: %d fields where the header has %d" % (path, line, len(row), len(header)))
            try:
                x, y, voltage = float(row[x_at]), float(row[y_at]), float(row[voltage_at])
            except ValueError:
                raise DropMapError("%s:%d: cannot read location or voltage in %r" % (path, line, ",".join(row)))
            if not (math.isfinite(x) and math.isfinite(y) and x >= 0 and y >= 0):
                raise DropMapError("%s:%d: location (%s, %s) is off the die" % (path, line, row[x_at], row[y_at]))
            if not (0.0 <= voltage <= supply):
                raise DropMapError("%s:%d: %s at %s V, outside 0 to %g V" % (path, line, row[instance_at], row[voltage_at], supply))
            instances.append(row[instance_at])
            points.append((x, y))
            voltages.append(voltage)
    if not voltages:
        raise DropMapError("%s: no pins" % path)

    voltages = np.array(voltages)
    drops = supply - voltages if net == "VDD" else voltages
    return drops, np.array(points), instances


def report_figures(run):
    """The sign-off's own IR figures, or None where the run has none."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        raise DropMapError("%s: not a sign-off report (%s)" % (path, error))
    if not isinstance(figures, dict):
        raise DropMapError("%s: its figures are not a table" % path)
    if "ir_drop_mv" not in figures:
        return None
    for name in ("ir_drop_mv", "ir_drop_pct"):
        if name in figures and not isinstance(figures[name], (int, float)):
            raise DropMapError("%s: %s is %r, not a number" % (path, name, figures[name]))
    return figures["ir_drop_mv"], figures.get("ir_drop_pct")


def summary(net, drops, points, instances, supply, limit):
    worst = int(np.argmax(drops))
    tied = np.flatnonzero(drops == drops[worst])
    half = int(np.count_nonzero(drops > limit / 2))
    text = "%s worst %.3f mV %.3f%% at (%.3f, %.3f) %s" % (
        net, 1000 * drops[worst], 100 * drops[worst] / supply, points[worst][0], points[worst][1],
        ", ".join(instances[index] for index in tied[:TIES_NAMED]))
    if len(tied) > TIES_NAMED:
        text += " and %d more pins at the same drop" % (len(tied) - TIES_NAMED)
    text += ", %d of %d pins (%.2f%%) above half the limit (%.3f mV)" % (half, len(drops), 100 * half / len(drops), 500 * limit)
    return text


def draw_map(drops, points, pixel_um, columns, lines, limit):
    """Palette index of every pixel, north up."""
    column = np.minimum((points[:, 0] / pixel_um).astype(int), columns - 1)
    line = lines - 1 - np.minimum((points[:, 1] / pixel_um).astype(int), lines - 1)
    largest = np.full((lines, columns), -1.0)
    np.maximum.at(largest, (line, column), drops)

    image = np.full((lines, columns), EMPTY, dtype=np.uint8)
    drawn = largest >= 0
    steps = np.round(np.clip(largest / limit, 0, 1) * (RAMP_STEPS - 1)).astype(int)
    image[drawn] = RAMP_FIRST + steps[drawn]
    image[largest > limit] = ABOVE
    return image


def mark(canvas, top, left, lines, columns, line, column):
    """A ring around the worst pin, clear of its own pixel."""
    for angle in np.linspace(0, 2 * math.pi, 64, endpoint=False):
        y = int(round(line + MARK_RADIUS * math.sin(angle)))
        x = int(round(column + MARK_RADIUS * math.cos(angle)))
        if 0 <= y < lines and 0 <= x < columns:
            canvas[top + y, left + x] = INK


def colour_bar(width):
    """Ramp from 0 to the limit over 80% of the width, then the colour above the limit and the empty grey."""
    bar = np.full((BAR_HEIGHT + TICK, width), PAPER, dtype=np.uint8)
    ramp_width = int(width * 0.8)
    block = int(width * 0.08)
    space = (width - ramp_width - 2 * block) // 2
    steps = np.round(np.arange(ramp_width) / max(ramp_width - 1, 1) * (RAMP_STEPS - 1)).astype(int)
    bar[:BAR_HEIGHT, :ramp_width] = RAMP_FIRST + steps
    bar[:BAR_HEIGHT, ramp_width + space:ramp_width + space + block] = ABOVE
    bar[:BAR_HEIGHT, width - block:] = EMPTY
    for quarter in range(5):
        bar[BAR_HEIGHT:, min(quarter * (ramp_width - 1) // 4, ramp_width - 1)] = INK
    return bar


def write_png(path, image, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    lines, columns = image.shape
    raw = np.zeros((lines, columns + 1), dtype=np.uint8)  # filter byte 0 on every line
    raw[:, 1:] = image
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, lines, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(channel for colour in colours for channel in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both supply nets of one sign-off run as a PNG map.")
    parser.add_argument("--run", required=True, help="the sign-off run folder, with ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share of the drop limit, in %% of the supply")
    parser.add_argument("--pixel-um", type=float, required=True, help="um a pixel")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        if args.supply <= 0 or args.limit_pct <= 0 or args.pixel_um <= 0:
            raise DropMapError("supply, limit and pixel size must be positive")
        limit = args.supply * args.limit_pct / 100
        nets = {net: read_pins(os.path.join(args.run, "ir", "%s.voltage.csv" % net), net, args.supply) for net in NETS}
        figures = report_figures(args.run)

        # Both maps on one grid from the die's origin, so that they line up.
        far = np.max([points.max(axis=0) for _, points, _ in nets.values()], axis=0)
        columns, lines = (int(far[0] / args.pixel_um) + 1, int(far[1] / args.pixel_um) + 1)
        if max(columns, lines) > MAX_SIDE_PX:
            raise DropMapError("%d x %d pixels a map at %g um a pixel, over %d" % (columns, lines, args.pixel_um, MAX_SIDE_PX))

        worst_mv = 1000 * max(drops.max() for drops, _, _ in nets.values())
        if figures is not None and abs(figures[0] - worst_mv) > MISMATCH_MV:
            raise DropMapError("the report's ir_drop_mv %.3f differs from the tables' worst drop %.3f mV, so they come from different runs"
                               % (figures[0], worst_mv))
    except (DropMapError, OSError, csv.Error, UnicodeDecodeError) as error:
        print("drop_map: FAIL %s" % error)
        return 1

    # PICTURE
    width = 2 * columns + 4 + GAP + 2 * MARGIN
    height = lines + 2 + BAR_GAP + BAR_HEIGHT + TICK + 2 * MARGIN
    canvas = np.full((height, width), PAPER, dtype=np.uint8)
    for index, net in enumerate(NETS):
        drops, points, _ = nets[net]
        top, left = MARGIN + 1, MARGIN + 1 + index * (columns + 2 + GAP)
        canvas[top - 1:top + lines + 1, left - 1:left + columns + 1] = INK
        canvas[top:top + lines, left:left + columns] = draw_map(drops, points, args.pixel_um, columns, lines, limit)
        worst = int(np.argmax(drops))
        mark(canvas, top, left, lines, columns,
             lines - 1 - min(int(points[worst][1] / args.pixel_um), lines - 1), min(int(points[worst][0] / args.pixel_um), columns - 1))
    bar_top = MARGIN + lines + 2 + BAR_GAP
    canvas[bar_top:bar_top + BAR_HEIGHT + TICK, MARGIN:width - MARGIN] = colour_bar(width - 2 * MARGIN)
    try:
        write_png(args.out, canvas, palette())
    except OSError as error:
        print("drop_map: FAIL %s" % error)
        return 1

    # SUMMARY
    for net in NETS:
        print("drop_map: %s" % summary(net, *nets[net], args.supply, limit))
    if figures is None:
        print("drop_map: no IR drop figures in the run's report.json to compare")
    else:
        print("drop_map: sign-off figures ir_drop_mv %.3f, ir_drop_pct %s" % (figures[0], "%.3f" % figures[1] if figures[1] is not None else "-"))
    print("drop_map: %s, %d x %d pixels, %g um a pixel, scale 0 to %.3f mV (%g%%)" % (
        args.out, width, height, args.pixel_um, 1000 * limit, args.limit_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
