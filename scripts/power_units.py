#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_units.py            workload power by unit and cell kind
# ------------------------------------------------------------------------------
"""Sum sign-off's power of each instance by unit and kind.

    power_units.py INSTANCES.tsv [ACTIVITY.tcl] [--members MEMBERS.tsv]

INSTANCES.tsv is the power check's table (instance, cell, internal, switching,
leakage and total power in watts). With the activity that the power check
read, registers whose output changes in fewer than 5% of the core cycles are
counted too. With the gating report's list of the registers behind each
gate (MEMBERS.tsv, gate and register by line), the registers' power is also
summed by family of gates: the gate's path with its indices and bank name
dropped, and the registers on no gate as the unit's free clock. Every line
of the table must parse, or the script fails.
"""

import re
import sys
from collections import defaultdict

BANKS = {"sg_a0", "sg_a1", "sg_b0", "sg_b1",
         "sky0_0", "sky0_1", "sky1_0", "sky1_1", "sky2_0", "sky2_1"}
REGISTER = re.compile(r"^sg13g2_s?(df|dl[hl])")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_)|_(delay|clock)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
QUIET_SHARE = 0.05


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    return "sram_if" if head in BANKS else head.removeprefix("u_")


def escaped(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def read_activity(path):
    rates = {}
    with open(path) as channel:
        for line in channel:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                rates[match.group(1)] = float(match.group(2))
    if "core_clk" not in rates:
        sys.exit(f"power_units: {path} gives no activity of core_clk")
    return rates


def family_of(gate):
    """The family of a gate: its path without the cell, indices or bank."""
    head, _, rest = gate.partition(".")
    path = rest if head in BANKS else gate
    unit = "sram_if" if head in BANKS else head.removeprefix("u_")
    path = path.removesuffix(".u_cell")
    if head not in BANKS:
        path = path.partition(".")[2]
    return unit, re.sub(r"\[\d+\]", "[]", path)


def read_members(path):
    members = {}
    with open(path) as channel:
        if channel.readline().rstrip("\n").split("\t") != ["gate", "register"]:
            sys.exit(f"power_units: {path} has an unknown header")
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"power_units: line {number} of {path} does not parse")
            members[fields[1]] = fields[0]
    return members


def main():
    arguments = sys.argv[1:]
    members = None
    if "--members" in arguments:
        at = arguments.index("--members")
        if at + 1 >= len(arguments):
            sys.exit(__doc__)
        members = read_members(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    sys.argv = [sys.argv[0]] + arguments
    rates = read_activity(sys.argv[2]) if len(sys.argv) == 3 else None
    cycles = rates["core_clk"] / 2 if rates else None

    units = defaultdict(lambda: defaultdict(float))
    families = defaultdict(lambda: [0, set(), 0.0])
    seen = set()
    kinds = defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(sys.argv[1]) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_units: {sys.argv[1]} has an unknown header")
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_units: line {number} does not parse")
            name, cell, watts = fields[0], fields[1], float(fields[-1])
            total += watts
            unit = unit_of(name)
            if MACRO.match(cell):
                kind = "macros"
            elif GATE.match(cell):
                kind = "clock gates"
            elif REGISTER.match(cell):
                kind = "registers"
            elif unit is None and CLOCK_TREE.search(name):
                kind = "clock tree"
            else:
                kind = "other cells"
            kinds[kind][0] += 1
            kinds[kind][1] += watts
            if kind == "registers":
                units[unit]["registers"] += 1
                units[unit]["register_w"] += watts
                if members is not None:
                    gate = members.get(name)
                    key = family_of(gate) if gate else (unit, "(free clock)")
                    families[key][0] += 1
                    families[key][2] += watts
                    if gate:
                        families[key][1].add(gate)
                        seen.add(name)
                if rates is not None:
                    toggles = rates.get(escaped(name) + ".Q")
                    if toggles is None:
                        sys.exit(f"power_units: no activity of {name}.Q")
                    if toggles / cycles < QUIET_SHARE:
                        units[unit]["quiet"] += 1
                        units[unit]["quiet_w"] += watts
            elif kind == "clock gates":
                units[unit]["gates"] += 1
                units[unit]["gate_w"] += watts

    print(f"{'kind':<14} {'cells':>8} {'mW':>9}")
    for kind in ("registers", "clock tree", "clock gates", "macros", "other cells"):
        count, watts = kinds[kind]
        print(f"{kind:<14} {count:>8} {watts * 1e3:>9.2f}")
    print(f"{'total':<14} {sum(k[0] for k in kinds.values()):>8} {total * 1e3:>9.2f}")
    print()

    columns = f"{'unit':<14} {'registers':>9} {'mW':>7} {'gates':>6} {'gate mW':>8}"
    if rates is not None:
        columns += f" {'quiet':>6} {'quiet mW':>9}"
    print(columns)
    for unit in sorted(units, key=lambda name: -units[name]["register_w"]):
        row = units[unit]
        line = (f"{unit:<14} {int(row['registers']):>9} {row['register_w'] * 1e3:>7.2f}"
                f" {int(row['gates']):>6} {row['gate_w'] * 1e3:>8.3f}")
        if rates is not None:
            line += f" {int(row['quiet']):>6} {row['quiet_w'] * 1e3:>9.2f}"
        print(line)


    if members is not None:
        missing = set(members) - seen
        if missing:
            sys.exit(f"power_units: {len(missing)} registers of the gating list are not in the table,"
                     f" such as {sorted(missing)[0]}")
        print()
        print(f"{'unit':<14} {'family':<36} {'gates':>5} {'registers':>9} {'mW':>7}")
        for (unit, family) in sorted(families, key=lambda key: (key[0], key[1])):
            count, gates, watts = families[(unit, family)]
            print(f"{unit:<14} {family:<36} {len(gates):>5} {count:>9} {watts * 1e3:>7.3f}")


if __name__ == "__main__":
    main()
