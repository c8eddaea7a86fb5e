#!/usr/bin/env python3
import argparse
import math
import random
import sys

from eco_splice import Definition, SpliceError, parse_net


def pin_directions(paths):
    """(macro, pin): direction from cell LEFs."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True, help="routed DEF of the base")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--pairs", type=int, default=20)
    parser.add_argument("--reach", type=float, default=3.0, help="um between the two loads, and between the two drivers")
    parser.add_argument("--spread", type=float, default=8.0, help="um at least between chosen pairs")
    parser.add_argument("--port-pair", action="store_true", help="add a pair whose first net comes from an input port")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patched DEF")
    parser.add_argument("--changed", required=True, help="file that gets the changed nets")
    args = parser.parse_args()

    try:
        definition = Definition(args.definition)
    except SpliceError as error:
        sys.exit("eco_swap: %s" % error)
    directions = pin_directions(args.lef)
    units = definition.units

    # PLACES
    places = {}
    masters = {}
    for name, start, last in definition.statements["COMPONENTS"]:
        words = definition.words(start, last)
        masters[name] = words[2]
        if "(" in words:
            index = words.index("(")
            places[name] = (int(words[index + 1]) / units, int(words[index + 2]) / units)
    ports = {}
    for name, start, last in definition.statements["PINS"]:
        words = definition.words(start, last)
        for marker in ("PLACED", "FIXED"):
            if marker in words:
                index = words.index(marker)
                ports[name] = (int(words[index + 2]) / units, int(words[index + 3]) / units)

    # TWO-PIN SIGNAL NETS
    candidates = []
    port_nets = []
    for name, start, last in definition.statements["NETS"]:
        net, connections, properties, wiring = parse_net(definition.words(start, last), args.definition)
        if ("USE", "SIGNAL") not in properties or any(item[0] == "NONDEFAULTRULE" for item in properties):
            continue
        if len(connections) != 2:
            continue
        ends = {}
        for instance, pin in connections:
            if instance == "PIN":
                ends["port"] = (instance, pin)
                continue
            direction = directions.get((masters.get(instance), pin))
            if direction is None:
                break
            ends[direction] = (instance, pin)
        if "OUTPUT" in ends and "INPUT" in ends and ends["INPUT"][1] not in ("CLK", "SE"):
            candidates.append((name, ends["OUTPUT"], ends["INPUT"], start, last))
        elif "port" in ends and "INPUT" in ends and ends["port"][1] in ports:
            port_nets.append((name, ends["port"], ends["INPUT"], start, last))

    def place(end):
        return ports[end[1]] if end[0] == "PIN" else places[end[0]]

    # PAIRS OF NEIGHBOURS
    random.seed(args.seed)
    random.shuffle(candidates)
    by_load = sorted(candidates, key=lambda item: place(item[2]))
    chosen = []
    used = set()
    for first in candidates:
        if len(chosen) >= args.pairs:
            break
        if first[0] in used:
            continue
        load = place(first[2])
        if any(math.dist(load, place(pair[0][2])) < args.spread for pair in chosen):
            continue
        for second in by_load:
            if second[0] in used or second[0] == first[0]:
                continue
            if abs(place(second[2])[0] - load[0]) > args.reach:
                continue
            if math.dist(place(second[2]), load) <= args.reach and \
                    math.dist(place(second[1]), place(first[1])) <= args.reach and \
                    second[1][0] != first[1][0] and second[2][0] != first[2][0]:
                chosen.append((first, second))
                used.update((first[0], second[0]))
                break
    if len(chosen) < args.pairs:
        sys.exit("eco_swap: only %d pairs found within %.1f um" % (len(chosen), args.reach))
    if args.port_pair:
        if not port_nets:
            sys.exit("eco_swap: no two-pin net from an input port")
        port_net = min(port_nets, key=lambda item: item[0])
        load = place(port_net[2])
        partner = min((item for item in candidates if item[0] not in used),
                      key=lambda item: math.dist(place(item[2]), load))
        chosen.append((port_net, partner))

    # PATCHED NETS
    replacement = {}
    for first, second in chosen:
        for net, other in ((first, second), (second, first)):
            replacement[net[3]] = (net[4], "    - %s ( %s %s ) ( %s %s ) + USE SIGNAL ;" % (
                net[0], net[1][0], net[1][1], other[2][0], other[2][1]))
    output = []
    index = 0
    while index < len(definition.lines):
        if index in replacement:
            last, line = replacement[index]
            output.append(line)
            index = last + 1
        else:
            output.append(definition.lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    with open(args.changed, "w") as handle:
        for first, second in chosen:
            handle.write("%s\n%s\n" % (first[0], second[0]))
    distance = [math.dist(place(first[2]), place(second[2])) for first, second in chosen]
    print("eco_swap: %d pairs of two-pin nets swap their loads (%d nets), loads %.1f to %.1f um apart" % (
        len(chosen), 2 * len(chosen), min(distance), max(distance)))


if __name__ == "__main__":
    main()
