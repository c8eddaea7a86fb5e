#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The rebuilt-carry cases name the cells of one synthesis by role, so that a
# new synthesis does not break them: @carry@ (a variance carry bit 0), its
# three terms @term0@ to @term2@, the NAND2 that reads it (@nand@) with the
# sum bit (@sum@) and its output (@out@). A term that the carry's last gate
# makes as a product gets an AND2 of its own in the case (@products@).

REPORT_LINE = re.compile(r"^tap (\d+): mean carry \S+ \(\w+\), variance carries (\S+) \((\w+)\) and \S+ \(\w+\)$")
INSTANCE = re.compile(r"^ (\w+) (\S+) +\(\.")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class CaseError(Exception):
    pass


def read_netlist(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}."""
    instances = {}
    statement = None
    for line in Path(path).read_text().splitlines():
        if statement is None:
            head = INSTANCE.match(line)
            if not head or head.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            statement = [head.group(1), head.group(2), line]
        else:
            statement[2] += line
        if line.rstrip().endswith(");"):
            master, name, text = statement
            instances[name] = (master, {pin: net.strip() for pin, net in PIN.findall(text)})
            statement = None
    if not instances:
        raise CaseError("%s: no cell instances read" % path)
    return instances


def carry_of(report, tap):
    for line in Path(report).read_text().splitlines():
        match = REPORT_LINE.match(line)
        if match and int(match.group(1)) == tap:
            if match.group(3) != "true":
                raise CaseError("tap %d variance carry bit 0 %s is made inverted, the cases need it true"
                                % (tap, match.group(2)))
            return match.group(2)
    raise CaseError("%s: no line for tap %d's carries" % (report, tap))


def terms_of(master, pins):
    """The OR terms of an OR or AND-OR gate, each a tuple of distinct nets."""
    if re.match(r"OR\d+x", master):
        return [(net,) for pin, net in sorted(pins.items()) if pin != "Y"]
    if re.match(r"AO\d+x", master):
        groups = {}
        for pin, net in sorted(pins.items()):
            if pin != "Y":
                groups.setdefault(pin[0], [])
                if net not in groups[pin[0]]:
                    groups[pin[0]].append(net)
        return [tuple(nets) for _, nets in sorted(groups.items())]
    raise CaseError("the carry's last gate is %s, not an OR or AND-OR gate" % master)


def roles(instances, carry):
    drivers = [(name, master, pins) for name, (master, pins) in instances.items() if pins.get("Y") == carry]
    if len(drivers) != 1:
        raise CaseError("carry %s: expected one driver, found %d" % (carry, len(drivers)))
    _, master, pins = drivers[0]
    terms = terms_of(master, pins)
    if len(terms) != 3 or any(len(term) > 2 for term in terms):
        raise CaseError("carry %s: %s makes %d terms (%s), the cases need three of at most two inputs"
                        % (carry, master, len(terms), " ".join("&".join(term) for term in terms)))

    loads = [(name, master, pins) for name, (master, pins) in instances.items()
             if master.startswith("NAND2x") and carry in (pins.get("A"), pins.get("B"))]
    if len(loads) != 1:
        raise CaseError("carry %s: expected one NAND2 load, found %d" % (carry, len(loads)))
    nand, _, pins = loads[0]
    sum_net = pins["A"] if pins["B"] == carry else pins["B"]
    found = {"carry": carry, "nand": nand, "sum": sum_net, "out": pins["Y"]}

    products = []
    for index, term in enumerate(terms):
        if len(term) == 1:
            found["term%d" % index] = term[0]
        else:
            net = "case_product%d" % index
            found["term%d" % index] = net
            products += [" wire %s;\\" % net,
                         " AND2x2_ASAP7_75t_L case_product_and%d (.A(%s),\\" % (index, term[0]),
                         "    .B(%s),\\" % term[1],
                         "    .Y(%s));\\" % net]
    found["products"] = products

    # Escaped names would need quoting in the edits and the expected lines.
    for role, value in found.items():
        if isinstance(value, str) and not re.fullmatch(r"[A-Za-z0-9_]+", value):
            raise CaseError("%s %s is not a plain name" % (role, value))
    return found


def render(text, found):
    lines = []
    for line in text.splitlines():
        if line.strip() == "@products@":
            lines += found["products"]
            continue
        for role, value in found.items():
            if isinstance(value, str):
                line = line.replace("@%s@" % role, value)
        if "@" in line:
            raise CaseError("unknown role in: %s" % line)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist that the cases edit")
    parser.add_argument("--report", required=True, help="the patch script's report on that netlist")
    parser.add_argument("--tap", type=int, default=1)
    parser.add_argument("--cases", required=True, help="folder of the case templates (*.sed)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    for old in [out / "carry_role.sed"] + [out / path.name for path in Path(args.cases).glob("*.sed")]:
        old.unlink(missing_ok=True)
    try:
        found = roles(read_netlist(args.netlist), carry_of(args.report, args.tap))
        templates = sorted(Path(args.cases).glob("*.sed"))
        if not templates:
            raise CaseError("%s: no case templates" % args.cases)
        for template in templates:
            (out / template.name).write_text(render(template.read_text(), found))
    except CaseError as error:
        print("eco_rebuilt_case: FAIL %s" % error, file=sys.stderr)
        return 1

    # Role names for the expected lines, with the escaped sed of a pattern.
    with open(out / "carry_role.sed", "w") as handle:
        for role, value in found.items():
            if isinstance(value, str):
                handle.write("s/@%s@/%s/g\n" % (role, value))
    print("tap %d variance carry bit 0: %s" % (args.tap, " ".join(
        "%s=%s" % (role, value) for role, value in found.items() if isinstance(value, str))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
