# ------------------------------------------------------------------------------
# scan_netlist.py           scan chains traced in a flat netlist
# ------------------------------------------------------------------------------
"""Usage: scan_netlist.py damage --netlist IN --out OUT --model FILE ... [--skip K] [--cut K]
       scan_netlist.py order --netlist IN --out OUT --model FILE ..."""
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
AND_GATE = re.compile(r"^sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start(), match.end()


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def read_pin_directions(files):
    """Direction of every pin of every module in the simulation models."""
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = directions.setdefault(body.group(1), {})
            for kind, names in declaration.findall(body.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = kind
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}
        self.spans = {}

    @property
    def plain(self):
        return self.name[1:] if self.name.startswith("\\") else self.name


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.directions = directions
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.drivers = {}
        self.module = None
        self._parse()
        self._index()

    # Expression on a pin: a list of bit names, most significant first
    def _expression(self, items, index):
        kind, text = items[index][0], items[index][1]
        if text == "{":
            bits = []
            index += 1
            while items[index][1] != "}":
                if items[index][1] == ",":
                    index += 1
                    continue
                more, index = self._expression(items, index)
                bits.extend(more)
            return bits, index + 1
        if kind == "number":
            return [text], index + 1
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: unexpected '{text}' in a connection")
        index += 1
        join = " " if kind == "escaped" else ""
        if index < len(items) and items[index][1] == "[":
            high = int(items[index + 1][1])
            if items[index + 2][1] == ":":
                low = int(items[index + 3][1])
                step = -1 if high >= low else 1
                bits = [f"{text}{join}[{bit}]" for bit in range(high, low + step, step)]
                return bits, index + 5
            return [f"{text}{join}[{high}]"], index + 3
        width = self.widths.get(text)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{text}{join}[{bit}]" for bit in range(high, low + step, step)], index
        return [text], index

    def _parse(self):
        items = list(tokens(self.text))
        self.widths = {}
        index = 0
        count = len(items)
        while index < count:
            kind, text = items[index][0], items[index][1]
            if text == "module":
                if self.module is not None:
                    raise NetlistError(f"{self.path}: more than one module, a flat netlist is expected")
                self.module = items[index + 1][1]
                while items[index][1] != ";":
                    index += 1
                index += 1
            elif text == "endmodule":
                index += 1
            elif text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                end = index + 1
                width = None
                if items[end][1] == "[":
                    width = (int(items[end + 1][1]), int(items[end + 3][1]))
                    end += 5
                while items[end][1] != ";":
                    if items[end][0] in ("name", "escaped"):
                        name = items[end][1]
                        if width:
                            self.widths[name] = width
                        if text in ("input", "output", "inout"):
                            self.ports[name] = (text, width)
                    end += 1
                index = end + 1
            elif text == "assign":
                left, index = self._expression(items, index + 1)
                if items[index][1] != "=":
                    raise NetlistError(f"{self.path}: assign without '='")
                right, index = self._expression(items, index + 1)
                if items[index][1] != ";" or len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
            elif kind in ("name", "escaped"):
                index = self._instance(items, index)
            else:
                raise NetlistError(f"{self.path}: unexpected '{text}' at offset {items[index][2]}")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    def _instance(self, items, index):
        cell = items[index][1]
        start = items[index][2]
        index += 1
        if items[index][1] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(items[index][1], 0)
                index += 1
                if depth == 0:
                    break
        name = items[index][1]
        instance = Instance(cell, name, start, 0)
        if items[index + 1][1] != "(":
            raise NetlistError(f"{self.path}: instance {name} has no connection list")
        index += 2
        while items[index][1] != ")":
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != ".":
                raise NetlistError(f"{self.path}: instance {name} connects by order")
            pin = items[index + 1][1]
            if items[index + 2][1] != "(":
                raise NetlistError(f"{self.path}: pin {pin} of {name} is malformed")
            if items[index + 3][1] == ")":
                instance.pins[pin] = []
                index += 4
                continue
            span_start = items[index + 3][2]
            bits, index = self._expression(items, index + 3)
            instance.spans[pin] = (span_start, items[index - 1][3])
            if items[index][1] != ")":
                raise NetlistError(f"{self.path}: pin {pin} of {name} is malformed")
            instance.pins[pin] = bits
            index += 1
        if items[index + 1][1] != ";":
            raise NetlistError(f"{self.path}: instance {name} is not closed")
        instance.end = items[index + 1][3]
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = instance
        return index + 2

    def _index(self):
        for name, (direction, width) in self.ports.items():
            if direction != "input":
                continue
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.drivers[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
            else:
                self.drivers[name] = ("port", name)
        for instance in self.instances.values():
            pins = self.directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no simulation model declares cell {instance.cell} ({instance.plain})")
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {instance.cell} has no pin {pin} ({instance.plain})")
                if direction != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit in self.drivers:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.drivers[bit] = ("pin", instance, pin, len(bits) - 1 - position)
        for target, source in self.aliases.items():
            if target in self.drivers:
                raise NetlistError(f"net {target} has two drivers")
            self.drivers[target] = ("alias", source)

    def is_scan_flop(self, cell):
        pins = self.directions.get(cell, {})
        return "SCD" in pins and "SCE" in pins and "CLK" in pins and not CLOCK_GATE.match(cell)

    def is_flop(self, cell):
        pins = self.directions.get(cell, {})
        return "CLK" in pins and "GCLK" not in pins

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"pin {pin} of {instance.plain} is not one connected bit")
        return bits[0]

    # Source behind buffers and aliases: (kind, what, inversions)
    def source(self, net, through_clock_gates=False):
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", net, inversions)
            if driver[0] == "port":
                return ("port", driver[1], inversions)
            if driver[0] == "alias":
                net = driver[1]
                if re.match(r"\d*'", net):
                    return ("constant", net, inversions)
                continue
            instance = driver[1]
            if BUFFER.match(instance.cell):
                net = self.net(instance, "A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = self.net(instance, "A")
            elif through_clock_gates and CLOCK_GATE.match(instance.cell):
                net = self.net(instance, "CLK")
            else:
                return ("pin", driver, inversions)
        raise NetlistError(f"net {net}: no source within 256 buffers")


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.problems = []
        self.domains = {}


def trace_chain(netlist, index, in_port="scan_in", out_port="scan_out"):
    """Flops from scan_in[index] to scan_out[index], walked backwards."""
    chain = Chain(index)
    net = f"{out_port}[{index}]"
    target = f"{in_port}[{index}]"
    seen = set()

    # The chain's output is gated by test_mode, which the shift holds at 1
    kind, what, inversions = netlist.source(net)
    if kind == "pin" and AND_GATE.match(what[1].cell):
        gate = what[1]
        through = None
        for enable, data in (("B", "A"), ("A", "B")):
            source = netlist.source(netlist.net(gate, enable))
            if source[0] == "port" and source[1] == "test_mode" and source[2] % 2 == 0:
                through = data
        if through is None:
            chain.problems.append(f"output gate {gate.plain} is not enabled by test_mode")
            return chain
        chain.inversions += inversions
        net = netlist.net(gate, through)

    while True:
        kind, what, inversions = netlist.source(net)
        chain.inversions += inversions
        if kind == "port":
            if what != target:
                chain.problems.append(f"reaches port {what} instead of {target}")
            break
        if kind != "pin":
            chain.problems.append(f"net {what} is {'undriven' if kind == 'none' else 'tied ' + what}")
            break
        _, instance, pin, _ = what
        if not netlist.is_scan_flop(instance.cell):
            chain.problems.append(f"net {net} comes from {instance.cell} {instance.plain} pin {pin}")
            break
        if instance.name in seen:
            chain.problems.append(f"loops at {instance.plain}")
            break
        seen.add(instance.name)
        if pin == "Q_N":
            chain.inversions += 1
        elif pin != "Q":
            chain.problems.append(f"{instance.plain} feeds the chain from pin {pin}")
            break
        chain.flops.append(instance)
        net = netlist.net(instance, "SCD")
    chain.flops.reverse()

    # Scan enable and clock of every flop
    for flop in chain.flops:
        kind, what, inversions = netlist.source(netlist.net(flop, "SCE"))
        if kind != "port" or what != "scan_en" or inversions % 2:
            chain.problems.append(f"{flop.plain} takes SCE from {describe(kind, what)}, not scan_en")
        kind, what, inversions = netlist.source(netlist.net(flop, "CLK"), through_clock_gates=True)
        domain = what if kind == "port" and inversions % 2 == 0 else describe(kind, what)
        chain.domains.setdefault(domain, []).append(flop)
    return chain


def describe(kind, what):
    if kind == "pin":
        return f"{what[1].cell} {what[1].plain} pin {what[2]}"
    return f"{kind} {what}"


def read_chain_report(path):
    """Rows of the stitcher's report: index -> (domain, flops, first, last)."""
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "domain", "flops"]:
        raise NetlistError(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(\S+) / (\S+)$", line)
        if not match:
            raise NetlistError(f"{path}: unreadable line '{line}'")
        rows[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
    if not rows:
        raise NetlistError(f"{path}: no chain")
    return rows


# ------------------------------------------------------------------------------
# Damaged copy
# ------------------------------------------------------------------------------
def rewire(edits, instance, pin, net):
    start, end = instance.spans[pin]
    edits.append((start, end, net if not net.startswith("\\") else net + " "))


def damage(arguments):
    netlist = Netlist(arguments.netlist, read_pin_directions(arguments.model))
    edits = []

    # A flop in the middle of one chain takes its scan data from the net
    # before its predecessor, so the chain is one flop short.
    chain = trace_chain(netlist, arguments.skip)
    if chain.problems or len(chain.flops) < 3:
        raise NetlistError(f"chain {arguments.skip} cannot be damaged: {chain.problems}")
    middle = len(chain.flops) // 2
    flop, skipped = chain.flops[middle], chain.flops[middle - 1]
    net = netlist.net(skipped, "SCD")
    rewire(edits, flop, "SCD", net)
    print(f"damage: chain {arguments.skip} flop {middle + 1} ({flop.plain}) takes SCD from {net}, "
          f"so {skipped.plain} drops out")

    # A flop of another chain takes its scan data from its own D net, which
    # cuts the chain there.
    chain = trace_chain(netlist, arguments.cut)
    if chain.problems or len(chain.flops) < 3:
        raise NetlistError(f"chain {arguments.cut} cannot be damaged: {chain.problems}")
    middle = len(chain.flops) // 2
    flop = chain.flops[middle]
    net = netlist.net(flop, "D")
    rewire(edits, flop, "SCD", net)
    print(f"damage: chain {arguments.cut} flop {middle + 1} ({flop.plain}) takes SCD from its D net {net}")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Chain order for the test program
# ------------------------------------------------------------------------------
def order(arguments):
    netlist = Netlist(arguments.netlist, read_pin_directions(arguments.model))
    width = netlist.ports.get("scan_in", (None, None))[1]
    if not width:
        raise NetlistError("the netlist has no scan_in port")
    lines = [
        "# " + "-" * 78,
        "# %-25s scan chain order for the test program" % arguments.name,
        "# " + "-" * 78,
        "# Generated by scripts/scan_netlist.py from the routed netlist (make handoff).",
        "# Each chain lists its registers from scan_in to scan_out. The bit shifted",
        "# in first reaches the last register, next to scan_out, after as many",
        "# shift edges as the chain has registers. inverting gives the parity of",
        "# inversions between scan_in and scan_out.",
    ]
    for index in range(abs(width[0] - width[1]) + 1):
        chain = trace_chain(netlist, index)
        if chain.problems:
            raise NetlistError(f"chain {index}: {chain.problems[0]}")
        if len(chain.domains) != 1:
            raise NetlistError(f"chain {index} spans {', '.join(sorted(chain.domains))}")
        domain = next(iter(chain.domains))
        lines += ["", f"chain {index} clock {domain} registers {len(chain.flops)} inverting {chain.inversions % 2} "
                      f"from scan_in[{index}] to scan_out[{index}]"]
        lines += [f"{position:5d} {flop.plain}" for position, flop in enumerate(chain.flops, start=1)]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"order: {abs(width[0] - width[1]) + 1} chains written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("damage")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--model", action="append", required=True)
    command.add_argument("--skip", type=int, default=3)
    command.add_argument("--cut", type=int, default=6)
    command = commands.add_parser("order")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--model", action="append", required=True)
    command.add_argument("--name", default="cachalote_scan_chains.txt")
    arguments = parser.parse_args()
    try:
        if arguments.command == "damage":
            damage(arguments)
        else:
            order(arguments)
    except (NetlistError, OSError) as error:
        print(f"{arguments.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
