#!/usr/bin/env python3
import argparse
import re
import sys

SPARE_PREFIX = "spare_"
FAST_THRESHOLD = "SL"
CELL_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)x(\d*p?\d+)_(ASAP7_75t_(?:L|SL|R))$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class MapError(Exception):
    pass


def threshold_of(master):
    """Threshold voltage of a library cell: its library suffix (L, SL or R)."""
    match = CELL_NAME.match(master)
    if not match:
        raise MapError("no function in the cell name %s" % master)
    return match.group(3).rsplit("_", 1)[1]


def function_of(master):
    """Logic function and drive of a library cell: AO222x2_ASAP7_75t_SL gives ('AO222', 2.0)."""
    match = CELL_NAME.match(master)
    if not match:
        raise MapError("no function in the cell name %s" % master)
    drive = match.group(2)
    if drive.startswith("p"):
        drive = "0" + drive
    return match.group(1), float(drive.replace("p", "."))


def tcl_words(text):
    """Splits one line of a Tcl list, braces kept as nested strings."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
                if index >= len(text):
                    raise MapError("unbalanced braces in: %s" % text)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_patch(path):
    cells = []
    outputs = {}
    moves = []
    removed = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("set "):
                continue
            words = tcl_words(line)
            if words[0] == "add_cell":
                pins = tcl_words(words[3])
                cells.append({"name": words[1], "master": words[2],
                              "pins": dict(zip(pins[0::2], pins[1::2]))})
            elif words[0] == "connect_output":
                outputs[words[1]] = words[2]
            elif words[0] == "move_load":
                moves.append(tuple(words[1:5]))
            elif words[0] == "remove_cell":
                removed.append(words[1])
            else:
                raise MapError("unknown edit in the patch: %s" % line)
    for cell in cells:
        if cell["name"] not in outputs:
            raise MapError("patch cell %s has no output net" % cell["name"])
        cell["output"] = outputs[cell["name"]]
    if not cells:
        raise MapError("the patch %s adds no cell" % path)
    return cells, moves, removed


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path, sizes):
    """Cell centres in microns, and the cells and pins on each net."""
    places = {}
    masters = {}
    nets = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    width, height = sizes.get(match.group(2), (0.0, 0.0))
                    places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
                    masters[name] = match.group(2)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1].replace("\\", "")
                    nets[net] = []
                if net is not None:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                        if instance != "PIN":
                            nets[net].append((instance.replace("\\", ""), pin))
                if ";" in line:
                    net = None
    if not places:
        raise MapError("no placed components in %s" % path)
    return places, masters, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def map_patch(cells, moves, places, masters, nets, reach):
    spares = {}
    for name, master in masters.items():
        if name.startswith(SPARE_PREFIX) and "_tie_" not in name:
            spares[name] = function_of(master)
    if not spares:
        raise MapError("the base layout holds no spare cells")

    loads = {}
    for instance, _, _, new in moves:
        loads.setdefault(new, []).append(instance)
    producer = {cell["output"]: cell["name"] for cell in cells}

    readers = {}
    for cell in cells:
        for net in cell["pins"].values():
            if net in producer:
                readers.setdefault(net, []).append(cell["name"])

    # Each cell takes the free spare of its function nearest the pins that it
    # joins: for every net, the nearest pin already on it, the loads that
    # move to its output, and the spares already taken by the patch cells on
    # either side. Cells are taken from the carries' loads backwards, so each
    # one is drawn to the adder that it feeds.
    taken = {}
    chosen = {}
    rows = []
    for cell in reversed(cells):
        function, drive = function_of(cell["master"])
        groups = []
        for net in cell["pins"].values():
            if net in producer:
                if producer[net] in chosen:
                    groups.append([places[chosen[producer[net]]]])
            elif nets.get(net):
                groups.append([places[instance] for instance, _ in nets[net] if instance in places])
            else:
                raise MapError("patch cell %s reads %s, which is on no placed pin" % (cell["name"], net))
        if loads.get(cell["output"]):
            groups.append([places[instance] for instance in loads[cell["output"]]])
        for reader in readers.get(cell["output"], []):
            if reader in chosen:
                groups.append([places[chosen[reader]]])

        # A cell that the patch gives in the fast threshold voltage sits on a
        # loop, so it takes a spare of that voltage wherever one is within
        # reach, even where a slower one lies nearer.
        candidates = []
        for name, (kind, size) in spares.items():
            if kind != function or size < drive or name in taken:
                continue
            spans = [min(distance(places[name], point) for point in group) for group in groups]
            candidates.append((sum(spans), max(spans), name))
        if not candidates:
            raise MapError("no free spare %s (x%g or stronger) is left for %s" % (function, drive, cell["name"]))
        flavour = threshold_of(cell["master"])
        alike = [candidate for candidate in candidates
                 if threshold_of(masters[candidate[2]]) == flavour and candidate[1] <= reach]
        if flavour == FAST_THRESHOLD and alike:
            candidates = alike
        _, span, spare = min(candidates)
        if span > reach:
            raise MapError("the best free spare %s for %s (%s) is %.1f um from the nearest pin of a net it joins, beyond the reach of %.1f um"
                           % (spare, cell["name"], function, span, reach))
        taken[spare] = cell["name"]
        chosen[cell["name"]] = spare
        rows.append((cell["name"], cell["master"], spare, masters[spare], span))
    rows.reverse()
    return chosen, rows


def write_tcl(path, source, cells, chosen, moves, removed):
    with open(path, "w") as handle:
        handle.write("# generated by eco/spare_map.py from %s\n" % source)
        handle.write("\n# SPARES TAKEN\n")
        for cell in cells:
            pins = " ".join("%s {%s}" % item for item in sorted(cell["pins"].items()))
            handle.write("use_spare {%s} {%s} {%s} {%s}\n" % (chosen[cell["name"]], cell["name"], pins, cell["output"]))
        handle.write("\n# CARRY LOADS\n")
        for instance, pin, old, new in moves:
            handle.write("move_load {%s} %s {%s} {%s}\n" % (instance, pin, old, new))
        handle.write("\n# REPLACED LOGIC, LEFT PLACED\n")
        for name in removed:
            handle.write("retire_cell {%s}\n" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the gate-level patch, as new cells and edits")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed base layout with its spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from a cell's pins to its spare, at most")
    parser.add_argument("--budget", type=int, required=True, help="spares that the change may take, at most")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        cells, moves, removed = read_patch(args.patch)
        places, masters, nets = read_def(args.def_file, sizes)
        chosen, rows = map_patch(cells, moves, places, masters, nets, args.reach)
        if len(chosen) > args.budget:
            raise MapError("the change takes %d spares, over the budget of %d" % (len(chosen), args.budget))
    except (MapError, OSError, KeyError) as error:
        message = "spare_map: FAIL %s" % error
        print(message)
        with open(args.report, "w") as handle:
            handle.write(message + "\n")
        return 1

    write_tcl(args.tcl, args.patch, cells, chosen, moves, removed)
    spans = [row[4] for row in rows]
    report = ["spare mapping of %s onto %s" % (args.patch, args.def_file),
              "cells mapped: %d, spares taken: %d of %d" % (len(rows), len(chosen),
                                                             sum(1 for name in masters if name.startswith(SPARE_PREFIX)
                                                                 and "_tie_" not in name)),
              "farthest net of a cell: %.2f um on average, %.2f um at most (reach %.1f um)"
              % (sum(spans) / len(spans), max(spans), args.reach),
              "cells replaced and left placed: %d" % len(removed),
              "loads moved: %d" % len(moves), ""]
    report += ["%-44s %-22s %-34s %-22s %6.2f" % row for row in rows]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
