#!/usr/bin/env python3
import argparse
import re
import sys


class CompareError(Exception):
    pass


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
    if not match:
        raise CompareError("%s: the %s section is missing or has no end" % (path, name))
    items = [item for item in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]]
    if len(items) != int(match.group(1)):
        raise CompareError("%s: %s declares %s items and holds %d" % (path, name, match.group(1), len(items)))
    return items


def route_length(statement, dbu):
    """Wire length by layer and via count of one ROUTED or NEW statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        return None, 0.0, 0
    layer = tokens[0]
    points = []
    vias = 0
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise CompareError("unreadable point in a route on %s" % layer)
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif token == "RECT" or token == "VIRTUAL" or token == "MASK":
            # A patch or a jog without metal of its own: skip its box or point.
            index += 1
            if index < len(tokens) and tokens[index] == "(":
                index = tokens.index(")", index) + 1
        elif token in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
            index += 2 if token in ("SHAPE", "STYLE", "TAPERRULE") else 1
        else:
            vias += 1
            index += 1
    length = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 is None or y1 is None:
            raise CompareError("a route on %s starts with '*'" % layer)
        length += (abs(x2 - x1) + abs(y2 - y1)) / dbu
    return layer, length, vias


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CompareError("%s: no UNITS or DIEAREA line" % path)
    dbu = int(units.group(1))
    x1, y1, x2, y2 = (int(value) / dbu for value in die.groups())
    layout = {
        "die": (x2 - x1, y2 - y1),
        "wire": {},
        "vias": 0,
        "spine_um": 0.0,
        "spine_nets": 0,
        "spine_longest": (0.0, ""),
    }
    # The spine's reach: from the pixel pins on the west edge to each of
    # the spine's registers, by Manhattan distance.
    pin_ys = [int(y) / dbu for x, y in re.findall(
        r"^\s*- pix_\S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S | re.M)]
    if not pin_ys:
        raise CompareError("%s: no placed pix_ pins" % path)
    reaches = []
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item, re.S)
        if not match:
            continue
        name, master, x, y = match.groups()
        if name.startswith("u_spine.") and re.match(r"(SDF|DFF)", master):
            x, y = int(x) / dbu - x1, int(y) / dbu
            reaches.append(x + max(0.0, min(pin_ys) - y, y - max(pin_ys)))
    if not reaches:
        raise CompareError("%s: no register of u_spine" % path)
    layout["spine_reach"] = (max(reaches), sum(reaches) / len(reaches), len(reaches))
    for item in section(text, "NETS", path):
        name = item.split()[0].replace("\\", "")
        head, _, routing = item.partition("+ ROUTED")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        length = 0.0
        if routing:
            for statement in re.split(r"\bNEW\b", routing):
                statement = statement.split(";")[0].strip()
                layer, wire, vias = route_length(statement, dbu)
                if layer is None:
                    continue
                layout["wire"][layer] = layout["wire"].get(layer, 0.0) + wire
                layout["vias"] += vias
                length += wire
        if any(inst.startswith("u_spine.") for inst, _ in pins):
            layout["spine_um"] += length
            layout["spine_nets"] += 1
            if length > layout["spine_longest"][0]:
                layout["spine_longest"] = (length, name)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True, help="NAME=DEF of a routed layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = []
    layouts = {}
    try:
        for entry in args.layout:
            name, _, path = entry.partition("=")
            if not path:
                raise CompareError("layout %s has no DEF" % entry)
            names.append(name)
            layouts[name] = read_layout(path)
    except (CompareError, OSError, ValueError) as error:
        print("layout_compare: FAIL %s" % error)
        sys.exit(1)

    lines = []
    width = max(len(name) for name in names) + 2

    def row(label, values):
        lines.append("%-34s" % label + "".join("%*s" % (max(width, 20), value) for value in values))

    row("", names)
    row("die, um", ["%.3f x %.3f" % layouts[name]["die"] for name in names])
    row("die area, um2", ["%.1f" % (layouts[name]["die"][0] * layouts[name]["die"][1]) for name in names])
    row("width over height", ["%.3f" % (layouts[name]["die"][0] / layouts[name]["die"][1]) for name in names])
    row("spine registers", ["%d" % layouts[name]["spine_reach"][2] for name in names])
    row("spine reach from pins, max, um", ["%.1f" % layouts[name]["spine_reach"][0] for name in names])
    row("spine reach from pins, mean, um", ["%.1f" % layouts[name]["spine_reach"][1] for name in names])
    row("spine nets", ["%d" % layouts[name]["spine_nets"] for name in names])
    row("spine routed wire, um", ["%.0f" % layouts[name]["spine_um"] for name in names])
    row("longest spine net, um", ["%.1f" % layouts[name]["spine_longest"][0] for name in names])
    layers = sorted({layer for name in names for layer in layouts[name]["wire"]}, key=lambda layer: (len(layer), layer))
    for layer in layers:
        row("routed wire %s, um" % layer, ["%.0f" % layouts[name]["wire"].get(layer, 0.0) for name in names])
    row("routed wire, um", ["%.0f" % sum(layouts[name]["wire"].values()) for name in names])
    row("vias", ["%d" % layouts[name]["vias"] for name in names])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
