#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import subprocess
import sys

M5_PITCH_UM = 0.048

# Targets of the specification, per level.
TARGETS = {
    "tap_group": {"utilization": 0.54, "top_layer": "M6", "supply_layer": "M6", "chains": 4},
    "torus_nme": {"utilization": 0.52, "top_layer": "M7", "supply_layer": "M9", "chains": 4,
                  "aspect": (2.25, 2.75), "rows": {"north": "N"}, "channel_max_um": 12.0},
    "torus_nme_2x2": {"utilization": 0.52, "top_layer": "M7", "supply_layer": "M9", "chains": 4,
                      "aspect": (0.9, 1.1), "rows": {"north": "N", "south": "FS"}, "channel_max_um": 12.0},
}
SCAN_FLOP = re.compile(r"^SDFH")


def read_settings(paths):
    """Runs the Tcl settings and returns their scalar and list variables."""
    script = "".join("source {%s}\n" % path for path in paths)
    script += "foreach name [info globals] { if {![array exists ::$name]} { puts \"$name\\t[set ::$name]\" } }\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit("check_floorplan: settings failed: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        sys.exit("check_floorplan: DEF has no %s section" % section)
    return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M) if item.strip()]


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [tuple(int(v) for v in match) for match in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    design["rows"] = rows
    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"(\S+) (\S+).*?\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            sys.exit("check_floorplan: unplaced or unread component: " + item.split(";")[0])
        name, master, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
    design["components"] = components
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[0].replace("\\", "")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        layers = [shape[0] for shape in shapes]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        special = "+ SPECIAL" in item
        box = None
        if place and shapes and place.group(4) == "N":
            x, y = int(place.group(2)), int(place.group(3))
            box = (x + int(shapes[0][1]), y + int(shapes[0][2]), x + int(shapes[0][3]), y + int(shapes[0][4]))
        pins[name] = (layers, box, special)
    design["pins"] = pins
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        nets[name] = connections
    design["nets"] = nets
    special_layers = set()
    for item in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["special_layers"] = special_layers
    return design


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--partition-lef", help="the partition's abstract in place of the settings' own")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings([args.kit, args.settings])
    partition_lefs = [args.partition_lef] if args.partition_lef else tcl_list(settings.get("partition_lefs", ""))
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]) + partition_lefs
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    faults = []
    figures = {}

    # SETTINGS AGAINST THE SPECIFICATION
    if abs(float(settings["core_utilization"]) - target["utilization"]) > 1e-6:
        faults.append("core_utilization %s, the specification's start is %.2f" % (settings["core_utilization"], target["utilization"]))
    if settings["max_routing_layer"] != target["top_layer"]:
        faults.append("max_routing_layer %s, the specification's is %s" % (settings["max_routing_layer"], target["top_layer"]))
    if settings["grid_top_layer"] != target["supply_layer"]:
        faults.append("grid_top_layer %s, the specification's is %s" % (settings["grid_top_layer"], target["supply_layer"]))

    # UTILIZATION
    # Standard cells, taps and macros over the core, the core being the rows' extent.
    rows = design["rows"]
    core_lx = min(row[0] for row in rows)
    core_ly = min(row[1] for row in rows)
    core_ux = max(row[0] + row[2] * row[3] for row in rows)
    row_height = float(settings["row_height"]) * dbu
    core_uy = max(row[1] for row in rows) + row_height
    core_area = (core_ux - core_lx) * (core_uy - core_ly) / dbu / dbu
    used = 0.0
    macros = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            faults.append("no LEF size for %s (%s)" % (master, name))
            continue
        width, height = sizes[master]
        used += width * height
        if master == settings["ram_master"] or master in settings.get("partition_master", "").split():
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (master, status, x, y, x + width * dbu, y + height * dbu, orient)
    utilization = used / core_area
    figures["utilization_pct"] = round(100 * utilization, 1)
    if utilization < float(settings["core_utilization"]) - 0.02:
        faults.append("utilization %.1f%% is under the start of %.0f%%: the core is too large" % (100 * utilization, 100 * float(settings["core_utilization"])))
    if utilization > float(settings["max_utilization"]):
        faults.append("utilization %.1f%% is over the flow's limit of %.0f%%" % (100 * utilization, 100 * float(settings["max_utilization"])))

    # MACROS AND KEEP-OUTS
    # RAMs in the west half are mirrored (FN) and flush with the core's west
    # edge, those in the east half unmirrored (N) and flush with its east edge.
    # Flush means less than one M5 track pitch inside the edge, the most that
    # the floorplan moves a RAM to put a track over its pins.
    halo = float(settings["macro_halo"]) * dbu
    flush = round(M5_PITCH_UM * dbu)
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    ram_count = 0
    for name, (master, status, lx, ly, ux, uy, orient) in sorted(macros.items()):
        if status not in ("FIXED", "FIRM", "COVER"):
            faults.append("macro %s is %s, not fixed" % (name, status))
        if lx < core_lx or ly < core_ly or ux > core_ux or uy > core_uy:
            faults.append("macro %s lies outside the core" % name)
        if master != settings["ram_master"]:
            continue
        if args.level != "tap_group":
            # The queue RAMs stand flush with the core's east edge, pins west.
            if orient != "N" or not 0 <= core_ux - ux < flush:
                faults.append("queue RAM %s is %s ending at x %.3f; it must be N and flush at %.3f" % (name, orient, ux / dbu, core_ux / dbu))
            continue
        ram_count += 1
        west = (lx + ux) / 2 < middle
        if west and (orient != "FN" or not 0 <= lx - core_lx < flush):
            faults.append("RAM %s in the west stack is %s at x %.3f; it must be FN and flush at %.3f" % (name, orient, lx / dbu, core_lx / dbu))
        if not west and (orient != "N" or not 0 <= core_ux - ux < flush):
            faults.append("RAM %s in the east stack is %s ending at x %.3f; it must be N and flush at %.3f" % (name, orient, ux / dbu, core_ux / dbu))
    if args.level == "tap_group" and ram_count == 0:
        faults.append("no RAM of master %s" % settings["ram_master"])

    # PARTITION ROWS AND OUTLINE
    # The partitions stand in rows flush with the core's north edge and, in
    # the square derivative, its south edge, each row in its own orientation,
    # with channels no wider than the specification allows.
    if "aspect" in target:
        aspect = (die[2] - die[0]) / float(die[3] - die[1])
        figures["outline_aspect"] = round(aspect, 3)
        lowest, highest = target["aspect"]
        if not lowest <= aspect <= highest:
            faults.append("outline is %.3f:1, outside %.2f to %.2f" % (aspect, lowest, highest))
        placed = sorted((lx, ly, ux, uy, name, orient) for name, (master, _, lx, ly, ux, uy, orient) in macros.items()
                        if master == settings.get("partition_master"))
        if not placed:
            faults.append("no partition of master %s" % settings.get("partition_master"))
        rows = {side: [] for side in target["rows"]}
        for lx, ly, ux, uy, name, orient in placed:
            side = "north" if uy == core_uy else "south" if ly == core_ly else None
            if side not in rows:
                faults.append("partition %s reaches no core edge that has a row (%s)" % (name, ", ".join(sorted(rows))))
                continue
            if orient != target["rows"][side]:
                faults.append("partition %s in the %s row is %s, not %s" % (name, side, orient, target["rows"][side]))
            rows[side].append((lx, ly, ux, uy, name))
        channels = []
        for side in sorted(rows):
            if not rows[side]:
                faults.append("the %s row has no partition" % side)
            channels += [(right[0] - left[2]) / dbu for left, right in zip(rows[side], rows[side][1:])]
        figures["channels_um"] = [round(channel, 2) for channel in channels]
        for channel in channels:
            if channel > target["channel_max_um"]:
                faults.append("a channel of %.2f um is wider than %.0f um" % (channel, target["channel_max_um"]))
            if channel < 0:
                faults.append("two partitions of a row overlap by %.2f um" % -channel)
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for macro_name, (_, _, lx, ly, ux, uy, _) in macros.items():
            if x < ux + halo and x + width * dbu > lx - halo and y < uy + halo and y + height * dbu > ly - halo:
                intruders += 1
                if intruders <= 5:
                    faults.append("cell %s lies in the keep-out of %s" % (name, macro_name))
    figures["keep_out_intruders"] = intruders

    # PIN SIDES AND LAYERS
    sides = tcl_list(settings["pin_sides"])
    for name, (layers, place, special) in sorted(design["pins"].items()):
        if special:
            if any(layer != target["supply_layer"] for layer in layers):
                faults.append("supply pin %s is on %s, not %s" % (name, ",".join(sorted(set(layers))), target["supply_layer"]))
            continue
        if place is None:
            faults.append("pin %s is not placed, or not with orientation N" % name)
            continue
        if any(layer_number(layer) > layer_number(target["top_layer"]) for layer in layers):
            faults.append("pin %s is on %s, above %s" % (name, ",".join(layers), target["top_layer"]))
        lx, ly, ux, uy = place
        edge = "bottom" if ly <= die[1] else "top" if uy >= die[3] else "left" if lx <= die[0] else "right" if ux >= die[2] else None
        wanted = next((side for pattern, side in zip(sides[0::2], sides[1::2]) if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            faults.append("pin %s matches no entry of pin_sides" % name)
        elif edge != wanted:
            faults.append("pin %s is on the %s edge, not the %s" % (name, edge or "inner", wanted))
    over = [layer for layer in design["special_layers"] if layer_number(layer) > layer_number(target["supply_layer"])]
    if over:
        faults.append("supply wires on %s, above %s" % (",".join(sorted(over)), target["supply_layer"]))

    # SCAN CHAINS
    # Each chain runs from scan_in[i] through SI and QN of scan flops to
    # scan_out[i]; every scan flop lies on exactly one chain.
    net_loads = design["nets"]
    output_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "QN":
                output_of[inst] = net
    spare_prefix = settings.get("spare_prefix") or None
    scan_flops = {name for name, value in design["components"].items()
                  if SCAN_FLOP.match(value[0]) and not (spare_prefix and name.startswith(spare_prefix))}
    seen = set()
    offset = int(settings["scan_chain_offset"])
    lengths = []
    for chain in range(offset, offset + int(settings["scan_chains"])):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = next((name for name, connections in design["nets"].items() if ("PIN", port_in) in connections), None)
        length = 0
        while net is not None:
            loads = [inst for inst, pin in net_loads.get(net, []) if pin == "SI" and inst in scan_flops]
            if ("PIN", port_out) in net_loads.get(net, []):
                break
            if len(loads) != 1:
                faults.append("chain %d: net %s feeds %d scan inputs" % (chain, net, len(loads)))
                net = None
                break
            flop = loads[0]
            if flop in seen:
                faults.append("chain %d: flop %s met twice" % (chain, flop))
                net = None
                break
            seen.add(flop)
            length += 1
            net = output_of.get(flop)
        if net is None:
            faults.append("chain %d does not reach %s" % (chain, port_out))
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        faults.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    figures["chain_lengths"] = lengths
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        faults.append("chains are unbalanced: %s" % lengths)

    for name, value in figures.items():
        print("check_floorplan: %s %s" % (name, value))
    for fault in faults[:40]:
        print("check_floorplan: FAIL " + fault)
    if len(faults) > 40:
        print("check_floorplan: FAIL and %d more" % (len(faults) - 40))
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
