#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check.py          read-back of the hand-off views
# ------------------------------------------------------------------------------
"""Judge the hand-off views as the chip reads them, one ok or FAIL line an item."""
import argparse
import os
import re
import sys
from collections import defaultdict

# A Liberty view lumps each port's wire and pins into one capacitance, which
# the specification's driver sees in place of the extracted net. On this
# block that moved the worst slack of an interface by up to 5 ps, and that of
# a single input by up to 18 ps (evt_data[18], slow corner). The tolerance of
# 20 ps is a quarter of a percent of the core_clk period, and a lost or
# shifted arc shows far beyond it.
MODEL_TOLERANCE_NS = 0.020

# The standalone SDC rounds its delays to the picosecond.
ROUNDING_NS = 0.001

INTERFACES = {
    "func": [("evt", re.compile(r"^evt_")), ("ahb", re.compile(r"^h")), ("trg", re.compile(r"^trg_"))],
    "shift": [("scan", re.compile(r"^scan_"))],
    "capture": [("scan_en", re.compile(r"^scan_en$"))],
}

# Each check of the standalone SDC against the layout's binds at one corner
BINDING = {"max": "slow", "min": "fast"}
CHECK_NAME = {"max": "setup", "min": "hold"}

failures = 0
unread = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print("%-5s %s" % ("ok" if passed else "FAIL", text))


def cannot(text):
    global unread
    unread += 1
    print("FAIL  " + text)


# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------
def read_slacks(path):
    if not os.path.exists(path):
        cannot("%s is missing" % path)
        return None
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("in", "out") or fields[2] not in ("max", "min"):
            cannot("%s:%d cannot be read: %s" % (path, number, line.strip()))
            return None
        table[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not table:
        cannot("%s holds no slack" % path)
        return None
    return table


def read_arrivals(path):
    if not os.path.exists(path):
        cannot("%s is missing" % path)
        return None
    table = {}
    for line in open(path):
        clock, late, early, pin = line.split()
        table[clock] = float(late) - float(early)
    return table


def worst(table, pattern, delay):
    values = [slack for (port, direction, side), slack in table.items() if side == delay and pattern.match(port)]
    return min(values) if values else None


def check_model(folder, mode, corner):
    top = read_slacks(os.path.join(folder, "slacks_top_%s_%s.txt" % (mode, corner)))
    flat = read_slacks(os.path.join(folder, "slacks_flat_%s_%s.txt" % (mode, corner)))
    if top is None or flat is None:
        return
    for interface, pattern in INTERFACES[mode]:
        # Every port path timed on the block is timed through the model too
        lost = sorted(key for key in flat if pattern.match(key[0]) and key not in top)
        for port, direction, delay in lost:
            report(False, "model %s %s %s: %s %s %s has no path through the model" %
                   (mode, corner, interface, port, direction, CHECK_NAME[delay]))
        for delay in ("max", "min"):
            block = worst(flat, pattern, delay)
            model = worst(top, pattern, delay)
            if block is None or model is None:
                report(False, "model %s %s %s %s: no port slack (flat %s, top %s)" %
                       (mode, corner, interface, CHECK_NAME[delay], block, model))
                continue
            gap = model - block
            report(abs(gap) <= MODEL_TOLERANCE_NS,
                   "model %-5s %-4s %-4s %-5s top %8.4f  flat %8.4f  gap %+.4f ns (at most %.3f)" %
                   (mode, corner, interface, CHECK_NAME[delay], model, block, gap, MODEL_TOLERANCE_NS))


def check_sdc(folder, work, mode):
    for delay, corner in BINDING.items():
        standalone = read_slacks(os.path.join(folder, "slacks_flat_%s_%s.txt" % (mode, corner)))
        project = read_slacks(os.path.join(folder, "slacks_project_%s_%s.txt" % (mode, corner)))
        spread = read_arrivals(os.path.join(work, "arrivals_%s_%s.txt" % (mode, corner)))
        if standalone is None or project is None or spread is None:
            continue
        for interface, pattern in INTERFACES[mode]:
            plain = worst(standalone, pattern, delay)
            layout = worst(project, pattern, delay)
            if plain is None or layout is None:
                report(False, "sdc %s %s %s %s: no port slack (standalone %s, layout %s)" %
                       (mode, corner, interface, CHECK_NAME[delay], plain, layout))
                continue
            # Against a reference register the timer credits the clock path
            # that the register shares with the launch or capture, which a
            # plain delay cannot have. The credit is at most the register's
            # late less early arrival.
            credit = max(spread.values())
            gap = layout - plain
            report(-ROUNDING_NS <= gap <= credit + ROUNDING_NS,
                   "sdc   %-5s %-4s %-4s %-5s standalone %8.4f  layout %8.4f  gap %+.4f ns (0 to %.3f)" %
                   (mode, corner, interface, CHECK_NAME[delay], plain, layout, gap, credit))


# ------------------------------------------------------------------------------
# LEF against the DEF
# ------------------------------------------------------------------------------
def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def def_pins(path):
    """Die size in um and {pin: {(layer, rect)}} in um, from a DEF's header and PINS."""
    units = die = None
    pins = defaultdict(set)
    name = None
    shapes = []
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) \+ NET", line)
                if match:
                    name, shapes = match.group(1), []
                match = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shapes.append((match.group(1), [int(value) for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    x0, y0, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                    for layer, (xa, ya, xb, yb) in shapes:
                        corners = [orient(xa, ya, orientation), orient(xb, yb, orientation)]
                        xs = sorted(x0 + x for x, y in corners)
                        ys = sorted(y0 + y for x, y in corners)
                        pins[name].add((layer, (xs[0], ys[0], xs[1], ys[1])))
                    shapes = []
    if units is None or die is None or not pins:
        return None
    size = ((die[2] - die[0]), (die[3] - die[1]))
    return units, size, pins


def lef_pins(path, units):
    text = open(path).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    if not size:
        return None
    pins = defaultdict(set)
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rect = tuple(round(float(value) * units) for value in words[1:5])
                pins[match.group(1)].add((layer, rect))
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins


def check_lef(lef, routed_def):
    if not os.path.exists(lef) or not os.path.exists(routed_def):
        cannot("lef: %s or %s is missing" % (lef, routed_def))
        return
    read = def_pins(routed_def)
    if read is None:
        cannot("lef: %s has no units, outline or pins" % routed_def)
        return
    units, die_size, placed = read
    abstract = lef_pins(lef, units)
    if abstract is None:
        cannot("lef: %s has no SIZE" % lef)
        return
    size, pins = abstract
    report(size == die_size, "lef   size %.3f x %.3f um, routed DEF %.3f x %.3f um" %
           (size[0] / units, size[1] / units, die_size[0] / units, die_size[1] / units))

    wrong = []
    for name in sorted(set(placed) | set(pins)):
        if name not in pins:
            wrong.append("%s is in the DEF only" % name)
        elif name not in placed:
            wrong.append("%s is in the LEF only" % name)
        elif pins[name] != placed[name]:
            extra = sorted(pins[name] - placed[name])
            missing = sorted(placed[name] - pins[name])
            shape = extra[0] if extra else missing[0]
            wrong.append("%s differs: %s %s %s" % (name, "LEF has" if extra else "LEF lacks", shape[0],
                                                  " ".join("%.3f" % (value / units) for value in shape[1])))
    for text in wrong:
        report(False, "lef   pin " + text)
    if not wrong:
        report(True, "lef   %d pins, every shape on its layer and place as in the routed DEF" % len(pins))


# ------------------------------------------------------------------------------
# Netlist with supplies against the CDL
# ------------------------------------------------------------------------------
SUPPLY = re.compile(r"^(VDD|VSS|VDD!|VDDARRAY!|VSS!)$")


def cdl_pins(paths):
    """{subcircuit: {port: width}} of the .SUBCKT lines of CDL files."""
    found = {}
    for path in paths:
        lines = open(path).read().replace("\n+", " ").splitlines()
        for line in lines:
            words = line.split()
            if words[:1] != [".SUBCKT"] and words[:1] != [".subckt"]:
                continue
            ports = defaultdict(int)
            for word in words[2:]:
                if "=" in word:
                    break
                ports[re.sub(r"<\d+>$", "", word)] += 1
            found[words[1]] = dict(ports)
    return found


def statements(path):
    """Statements of the module body, comments stripped."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    buffer = []
    escaped = False
    for character in text:
        if character == "\\" and not escaped:
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == ";" and not escaped:
            yield "".join(buffer).strip()
            buffer = []
        else:
            buffer.append(character)


def width(expression):
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{"):
        return sum(width(item) for item in split_top(expression[1:-1]))
    match = re.match(r"^(\d+)'[bhd]", expression)
    if match:
        return int(match.group(1))
    match = re.search(r"\[(\d+):(\d+)\]$", expression)
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1
    return 1


def split_top(text):
    items, depth, current = [], 0, []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(character)
    items.append("".join(current))
    return items


def connections(body):
    """(pin, expression) of each named connection in an instance's port list."""
    found = []
    index = 0
    while True:
        index = body.find(".", index)
        if index < 0:
            return found
        match = re.match(r"\.(\\\S+\s|\w+)\s*\(", body[index:])
        if not match:
            index += 1
            continue
        pin = match.group(1).strip().lstrip("\\")
        start = index + match.end()
        depth, end = 1, start
        while depth:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        found.append((pin, body[start:end - 1]))
        index = end


def check_netlist(netlist, cdl_files, top):
    if not os.path.exists(netlist):
        cannot("netlist: %s is missing" % netlist)
        return
    for path in cdl_files:
        if not os.path.exists(path):
            cannot("netlist: %s is missing" % path)
            return
    cells = cdl_pins(cdl_files)
    module_ports = set()
    counts = defaultdict(int)
    problems = []
    for statement in statements(netlist):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] == "module":
            module_ports = set(re.findall(r"\w+", statement.split("(", 1)[1]))
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "endmodule") or len(words) < 3:
            continue
        master, body = words[0], statement[len(words[0]):]
        instance = re.match(r"\s*(\\\S+|\S+)\s*\(", body)
        if not instance:
            problems.append("cannot read the statement at %s" % statement[:60])
            continue
        counts[master] += 1
        if master not in cells:
            problems.append("%s has no subcircuit in the CDL" % master)
            continue
        ports = cells[master]
        joined = {}
        for pin, expression in connections(body[instance.end():].rsplit(")", 1)[0]):
            joined[pin] = expression.strip()
            if pin not in ports:
                problems.append("%s %s: pin %s is not a port of the subcircuit" % (master, instance.group(1), pin))
            elif expression.strip() and width(expression) != ports[pin]:
                problems.append("%s %s: pin %s joins %d bits for %d" %
                                (master, instance.group(1), pin, width(expression), ports[pin]))
        for port in ports:
            if SUPPLY.match(port):
                if joined.get(port) not in ("VDD", "VSS"):
                    problems.append("%s %s: supply %s is joined to %r" %
                                    (master, instance.group(1), port, joined.get(port)))
    if "VDD" not in module_ports or "VSS" not in module_ports:
        problems.append("the module %s has no VDD and VSS ports" % top)
    for text in problems[:20]:
        report(False, "netlist " + text)
    if len(problems) > 20:
        report(False, "netlist and %d more faults" % (len(problems) - 20))
    if not counts:
        cannot("netlist: %s holds no instance" % netlist)
    elif not problems:
        report(True, "netlist %d instances of %d kit cells and the bank link to their CDL, supplies on VDD and VSS" %
               (sum(counts.values()), len(counts) - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slacks", required=True, help="folder of the port slacks")
    parser.add_argument("--work", required=True, help="folder of the reference arrivals")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cdl", nargs="+", required=True)
    parser.add_argument("--top", default="cachalote")
    args = parser.parse_args()

    for mode in INTERFACES:
        for corner in args.corners:
            check_model(args.slacks, mode, corner)
    for mode in INTERFACES:
        check_sdc(args.slacks, args.work, mode)
    check_lef(args.lef, args.routed_def)
    check_netlist(args.netlist, args.cdl, args.top)

    if failures or unread:
        print("HANDOFF CHECK FAIL: %d failed, %d could not be read" % (failures, unread))
        sys.exit(1)
    print("HANDOFF CHECK PASS")


if __name__ == "__main__":
    main()
