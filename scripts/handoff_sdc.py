#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_sdc.py            standalone SDC of one mode for the hand-off
# ------------------------------------------------------------------------------
"""Write the standalone SDC of one mode, every port delay a plain number.

It reads the layout's SDC as the timer resolved it, with port budgets against
reference registers, and the clock arrivals at those registers.
"""
import argparse
import re
import sys
from collections import defaultdict

DESIGN = "cachalote"

# Interfaces in the order of the file, by port name
INTERFACES = [
    ("evt", "Event stream", re.compile(r"^evt_")),
    ("ahb", "AHB-Lite slave", re.compile(r"^(h|ahb_rst_n$)")),
    ("trg", "Trigger stream", re.compile(r"^trg_")),
    ("scan", "Scan chains", re.compile(r"^scan_")),
]

MODE_REASONS = {
    "func": [
        "Functional mode: the scan muxes pass the functional data, the scan",
        "outputs are gated low and every reset reaches its registers through",
        "its own synchronizer.",
    ],
    "shift": [
        "Shift mode: every scan flop loads from its chain and the clock gates",
        "are open. The tester holds every reset inactive while it shifts, and",
        "test_mode routes the reset pins straight to the registers.",
    ],
    "capture": [
        "Capture mode: one clock pulses once with scan_en low, so every scan",
        "flop and clock gate takes its functional input. scan_en is timed as",
        "an input against each clock, and the clocks are timed in phase, as",
        "in shift. The tester holds every reset inactive, and test_mode routes",
        "the reset pins straight to the registers.",
    ],
}

ASYNC_REASON = [
    "core_rst_n and fe_rst_n assert at any time and are released through",
    "rst_sync, and the scan inputs do not shift in func, although the scan",
    "cells still time their scan data pins. Each is bounded to one core_clk",
    "period, the shortest destination period, and has no hold check.",
]

CROSSING_REASON = [
    "core_clk, fe_clk and ahb_clk are asynchronous in func. Every crossing",
    "lands in a synchronizer or is held data qualified by one, and is bounded",
    "to one core_clk period, the shorter clock of every pair. Hold across",
    "asynchronous clocks has no meaning, so it is not checked.",
]

AHB_RESET_REASON = [
    "The fabric releases ahb_rst_n from a register of its own on ahb_clk,",
    "so its release is timed as recovery and removal with the AHB input",
    "budget.",
]


def fail(message):
    print("handoff_sdc: " + message, file=sys.stderr)
    sys.exit(1)


def number(value):
    text = ("%.4f" % value).rstrip("0")
    return text + "0" if text.endswith(".") else text


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def commands(path):
    """Commands of a written SDC, continuation lines joined, comments dropped."""
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def words(line):
    """Tcl words of one command, with each [...] group kept whole."""
    result = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line[index] in "[{":
            opening, closing = line[index], "]" if line[index] == "[" else "}"
            depth = 0
            while index < len(line):
                if line[index] == opening:
                    depth += 1
                elif line[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        else:
            while index < len(line) and not line[index].isspace():
                index += 1
        result.append(line[start:index])
    return result


def objects(word):
    """(kind, name) of every get_ports, get_clocks or get_pins in a word."""
    found = re.findall(r"get_(ports|clocks|pins) \{([^}]*)\}", word)
    if not found and not word.startswith("["):
        return [("clocks", word)]
    return found


def option(items, name):
    return items[items.index(name) + 1] if name in items else None


class Resolved:
    def __init__(self, path):
        self.clocks = []
        self.uncertainty = {}
        self.delays = []
        self.cases = []
        self.derates = {}
        self.rules = []
        self.max_delays = []
        self.false_paths = []
        for line in commands(path):
            items = words(line)
            name = items[0]
            if name in ("current_design", "set_propagated_clock", "set_load", "set_driving_cell"):
                continue
            elif name == "create_clock":
                self.clocks.append((option(items, "-name"), float(option(items, "-period"))))
            elif name == "set_clock_uncertainty":
                side = "setup" if "-setup" in items else "hold"
                self.uncertainty[(items[-1], side)] = float(items[2])
            elif name in ("set_input_delay", "set_output_delay"):
                clock = objects(option(items, "-clock"))[0][1]
                side = "max" if "-max" in items else "min"
                ports = [object_name for kind, object_name in objects(items[-1]) if kind == "ports"]
                direction = "in" if name == "set_input_delay" else "out"
                for port in ports:
                    self.delays.append((port, direction, clock, side, float(items[1])))
            elif name == "set_case_analysis":
                self.cases.append((items[1], objects(items[2])[0][1]))
            elif name == "set_timing_derate":
                self.derates[items[1]] = float(items[2])
            elif name in ("set_max_transition", "set_max_fanout"):
                self.rules.append((name, float(items[1])))
            elif name == "set_max_delay":
                self.max_delays.append((self.ends(items), float(items[-1]), "-ignore_clock_latency" in items))
            elif name == "set_false_path":
                if "-hold" not in items:
                    fail("a full false path has no reason here: " + line)
                self.false_paths.append(self.ends(items))
            else:
                fail("no rule for the command " + name)

    @staticmethod
    def ends(items):
        return {side: objects(option(items, side)) for side in ("-from", "-to") if side in items}


def arrivals(path):
    table = {}
    for line in open(path):
        clock, late, early, pin = line.split()
        table[clock] = (float(late), float(early), pin)
    return table


def bus_widths(path):
    widths = defaultdict(set)
    for line in open(path):
        name = line.split()[0]
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)].add(int(match.group(2)))
    return widths


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(ports, widths):
    """Ports by bus, a whole bus as NAME[*], in a get_ports call."""
    buses = defaultdict(set)
    singles = []
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].add(int(match.group(2)))
        else:
            singles.append(port)
    names = []
    for bus in sorted(buses):
        if buses[bus] == widths[bus]:
            names.append(bus + "[*]")
        else:
            names.extend("%s[%d]" % (bus, bit) for bit in sorted(buses[bus]))
    names.extend(sorted(singles))
    return "[get_ports {%s}]" % " ".join(sorted(names, key=lambda name: name.replace("[*]", "")))


def object_list(ends, widths):
    kinds = {kind for kind, name in ends}
    if len(kinds) != 1:
        fail("an exception mixes %s" % " and ".join(sorted(kinds)))
    kind = kinds.pop()
    names = [name for kind, name in ends]
    if kind == "ports":
        return port_list(names, widths)
    return "[get_%s {%s}]" % (kind, " ".join(names))


def ruled(title):
    rule = "# " + "-" * 78
    return ["", rule, "# " + title, rule]


def comment(lines):
    return [("# " + line).rstrip() for line in lines]


def write(mode, grade, name, resolved, slow, fast, widths):
    out = []
    rule = "# " + "-" * 78
    out += [rule, "# %-25s standalone timing constraints, mode %s" % (name, mode), rule]
    out += ["# Generated by scripts/handoff_sdc.py from the routed database (make handoff)."]
    out += [""]
    if mode == "func":
        period = dict(resolved.clocks).get("core_clk")
        out += comment(["Speed grade %s MHz: core_clk at %s ns." % (grade, number(period))])
    else:
        out += comment(["Both speed grades: the test clocks do not change with the grade."])
    out += [""]
    out += comment([
        "Port delays count from the clock edge at the block's own clock pin, so",
        "the file names no pin inside the block. Each is the budget of the",
        "specification, which counts from the mean clock arrival at the block's",
        "registers, moved by the arrival at the register nearest that mean.",
        "Setup budgets (-max) take the slow corner, where setup binds, and hold",
        "budgets (-min) the fast corner, where hold binds. An input adds the late",
        "arrival to -max and the early one to -min, and an output subtracts the",
        "early one from -max and the late one from -min. At other corners the",
        "block's clock latency moves (table below), and the delays hold there",
        "only as far as the chip's clock tree moves with it.",
        "",
        "%-10s %10s %11s %10s %11s   (ns)" % ("clock", "slow late", "slow early", "fast late", "fast early"),
    ])
    for clock, period in resolved.clocks:
        out += ["# %-10s %10.3f %11.3f %10.3f %11.3f" % (clock, slow[clock][0], slow[clock][1],
                                                        fast[clock][0], fast[clock][1])]

    # Clocks
    out += ruled("Clocks")
    for clock, period in resolved.clocks:
        out += ["create_clock -name %-8s -period %-7s [get_ports %s]" % (clock, number(period), clock)]
    for clock, period in resolved.clocks:
        out += ["set_clock_uncertainty -setup %-6s [get_clocks %s]" % (number(resolved.uncertainty[(clock, "setup")]), clock)]
        out += ["set_clock_uncertainty -hold  %-6s [get_clocks %s]" % (number(resolved.uncertainty[(clock, "hold")]), clock)]
    out += ["set_propagated_clock [all_clocks]"]

    # Case analysis
    out += ruled("Mode")
    out += comment(MODE_REASONS[mode])
    for value, port in sorted(resolved.cases, key=lambda case: (case[1] in ("scan_en", "test_mode"), case[1])):
        out += ["set_case_analysis %s [get_ports %s]" % (value, port)]

    # Rules and derates
    out += ruled("Design rules and derates")
    for name, value in resolved.rules:
        out += ["%s %s [current_design]" % (name, number(value))]
    for side in ("-early", "-late"):
        out += ["set_timing_derate %s %s" % (side, number(resolved.derates[side]))]

    # Interfaces
    groups = defaultdict(list)
    for port, direction, clock, side, budget in resolved.delays:
        late, early = slow[clock][:2] if side == "max" else fast[clock][:2]
        if direction == "in":
            delay = budget + (late if side == "max" else early)
        else:
            delay = budget - (early if side == "max" else late)
        interface = next((key for key, title, pattern in INTERFACES if pattern.match(port)), None)
        if interface is None:
            fail("port %s belongs to no interface" % port)
        groups[(interface, direction, clock, side, budget, round(delay, 3))].append(port)

    # A port timed against several clocks takes its first line without
    # -add_delay, which would drop the delays set before it, and the rest with
    order = [name for name, period in resolved.clocks]
    clocks_of = defaultdict(set)
    for port, direction, clock, side, budget in resolved.delays:
        clocks_of[(port, direction)].add(clock)
    emitted = set()

    for key, title, pattern in INTERFACES:
        rows = sorted((group, ports) for group, ports in groups.items() if group[0] == key)
        if not rows:
            continue
        clocks = sorted({group[2] for group, ports in rows}, key=lambda clock: [name for name, period in resolved.clocks].index(clock))
        out += ruled("%s, %s" % (title, ", ".join(clocks)))
        budgets = []
        for direction in ("in", "out"):
            for side in ("max", "min"):
                values = sorted({group[4] for group, ports in rows if group[1] == direction and group[3] == side})
                if values:
                    budgets.append("%s %s %s" % ("input" if direction == "in" else "output", side,
                                                 "/".join(number(value) for value in values)))
        out += ["# Budgets (ns): " + ", ".join(budgets)]
        if any(port == "ahb_rst_n" for group, ports in rows for port in ports):
            out += comment(AHB_RESET_REASON)
        for direction in ("in", "out"):
            for side in ("max", "min"):
                # A port's first clock comes before the clocks added to it
                for group, ports in sorted(rows, key=lambda row: (order.index(row[0][2]),
                                                                  natural(min(row[1], key=natural)))):
                    if group[1] != direction or group[3] != side:
                        continue
                    command = "set_input_delay " if direction == "in" else "set_output_delay"
                    added = any(len(clocks_of[(port, direction)]) > 1 and (port, direction) in emitted
                                for port in ports)
                    emitted.update((port, direction) for port in ports)
                    out += ["%s -clock %-8s -%s %7.3f %s%s" % (command, group[2], side, group[5],
                                                              "-add_delay " if added else "", port_list(ports, widths))]

    # Exceptions
    asynchronous = [entry for entry in resolved.max_delays if entry[0]["-from"][0][0] == "ports"]
    crossings = [entry for entry in resolved.max_delays if entry[0]["-from"][0][0] == "clocks"]
    held_ports = [ends for ends in resolved.false_paths if ends["-from"][0][0] == "ports"]
    held_clocks = [ends for ends in resolved.false_paths if ends["-from"][0][0] == "clocks"]
    if len(asynchronous) + len(crossings) != len(resolved.max_delays):
        fail("a max delay starts at neither ports nor clocks")

    if asynchronous or held_ports:
        out += ruled("Asynchronous inputs")
        out += comment(ASYNC_REASON)
        for ends, value, ignore in asynchronous:
            out += ["set_max_delay%s %s -from %s" % (" -ignore_clock_latency" if ignore else "", number(value),
                                                    object_list(ends["-from"], widths))]
        for ends in held_ports:
            out += ["set_false_path -hold -from %s" % object_list(ends["-from"], widths)]

    if crossings or held_clocks:
        out += ruled("Clock crossings")
        out += comment(CROSSING_REASON)
        for ends, value, ignore in crossings:
            out += ["set_max_delay%s %s -from %s -to %s" % (" -ignore_clock_latency" if ignore else "", number(value),
                                                           object_list(ends["-from"], widths),
                                                           object_list(ends["-to"], widths))]
        for ends in held_clocks:
            out += ["set_false_path -hold -from %s -to %s" % (object_list(ends["-from"], widths),
                                                             object_list(ends["-to"], widths))]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", required=True, choices=sorted(MODE_REASONS))
    parser.add_argument("--grade", required=True, choices=["115", "130"], help="speed grade in MHz")
    parser.add_argument("--resolved", required=True, help="write_sdc of the layout's SDC")
    parser.add_argument("--slow", required=True, help="reference arrivals at the slow corner")
    parser.add_argument("--fast", required=True, help="reference arrivals at the fast corner")
    parser.add_argument("--ports", required=True, help="port list of the design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    resolved = Resolved(args.resolved)
    slow = arrivals(args.slow)
    fast = arrivals(args.fast)
    for clock, period in resolved.clocks:
        if clock not in slow or clock not in fast:
            fail("no reference arrival of %s" % clock)
    if args.mode == "func" and "core_clk" not in dict(resolved.clocks):
        fail("the func constraints create no core_clk")
    name = args.out.rsplit("/", 1)[-1]
    text = write(args.mode, args.grade, name, resolved, slow, fast, bus_widths(args.ports))
    with open(args.out, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
