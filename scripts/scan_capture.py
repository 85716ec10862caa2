# ------------------------------------------------------------------------------
# scan_capture.py           scan capture of a netlist against synthesis
# ------------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_eval import (ORIGINS, Evaluator, LibertyError, choose, evaluate_expression,  # noqa: E402
                          liberty_directions, read_liberty)
from scan_netlist import NetlistError, Netlist, read_pin_directions, trace_chain  # noqa: E402
from scan_shift import is_unused_spare, read_nets  # noqa: E402

SCAN_PORTS       = ("scan_en", "test_mode", "scan_in", "scan_out")
UNLOAD_LINE      = re.compile(r"^[01xXzZ]+$")
DONE_LINE        = re.compile(r"^CAPTURE DONE patterns (\d+) shifts (\d+) cycles (\d+) recorded (\d+)$")
MINIMUM_PATTERNS = 16
SHOWN            = 5

# Masked kinds: how an X reaches a register
PATHS = {
    "data gated":   "register that takes it through an open clock gate",
    "data ungated": "register on an ungated clock that takes it",
    "enable":       "clock gate whose enable reads it, so whether the register captures is unknown",
    "reset":        "reaches the register's reset",
}
REASONS = {
    ("bank", "data gated"): "bank read data: capture flop whose gate the loaded read flag opens",
}


class CaptureError(Exception):
    pass


class Log:
    """Lines printed and kept for the report file."""

    def __init__(self):
        self.lines = []

    def __call__(self, text):
        print(text, flush=True)
        self.lines.append(text)


def port_bits(netlist, name):
    width = netlist.ports[name][1]
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def kind_text(origin, path):
    if (origin, path) in REASONS:
        return REASONS[(origin, path)]
    return f"{ORIGINS.get(origin, 'several origins together')}: {PATHS[path]}"


# ------------------------------------------------------------------------------
# Netlists and clocks
# ------------------------------------------------------------------------------
def read_netlists(arguments):
    cells = read_liberty(arguments.liberty)
    models = read_pin_directions(arguments.model)
    directions = dict(models)
    directions.update(liberty_directions(cells))
    routed = Netlist(arguments.netlist, models)
    return cells, directions, routed


def clock_path(netlist, cells, instance, pin):
    """Root of a register's clock, the clock gates on the way and the inversions."""
    net = netlist.net(instance, pin)
    gates = []
    inversions = 0
    for _ in range(256):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise CaptureError(f"clock of {instance.plain} reaches undriven net {net}")
        if driver[0] == "port":
            return driver[1], gates, inversions
        if driver[0] == "alias":
            net = driver[1]
            continue
        source = driver[1]
        cell = cells.get(source.cell)
        if cell is not None and cell.gate is not None:
            gates.append(source)
            net = netlist.net(source, cell.gate.clock)
            continue
        if cell is not None and not cell.inputs and not cell.sequential:
            return f"tie cell {source.plain}", gates, inversions
        through = cell.buffer_of() if cell is not None else None
        if through is None:
            raise CaptureError(f"clock of {instance.plain} comes from {source.cell} {source.plain}, "
                               f"which the capture does not model")
        net = netlist.net(source, through[0])
        inversions += through[1]
    raise CaptureError(f"clock of {instance.plain}: no port within 256 cells")


def group_of(netlist, cells, instance):
    """The clock gate nearest a register, or its ungated clock."""
    root, gates, _ = clock_path(netlist, cells, instance, cells[instance.cell].register.clock)
    return f"gate {gates[0].plain}" if gates else f"ungated {root}"


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
class Loaded:
    """A traced chain with the parity of the inversions before each flop."""

    def __init__(self, netlist, index):
        chain = trace_chain(netlist, index)
        if chain.problems:
            raise CaptureError(f"chain {index}: {'; '.join(chain.problems[:3])}")
        if not chain.flops:
            raise CaptureError(f"chain {index} holds no flop")
        if len(chain.domains) != 1:
            raise CaptureError(f"chain {index} spans clocks {', '.join(sorted(chain.domains))}")
        self.index = index
        self.flops = chain.flops
        self.domain = next(iter(chain.domains))
        self.parity = []
        total = 0
        for flop in chain.flops:
            kind, what, inversions = netlist.source(netlist.net(flop, "SCD"))
            total += inversions + (kind == "pin" and what[2] == "Q_N")
            self.parity.append(total % 2)
        self.output = (chain.inversions - total) % 2


def trace_chains(netlist):
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CaptureError("the netlist has no scan_in or scan_out port")
    count = len(port_bits(netlist, "scan_in"))
    if len(port_bits(netlist, "scan_out")) != count:
        raise CaptureError("scan_in and scan_out differ in width")
    return [Loaded(netlist, index) for index in range(count)]


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------
class Patterns:
    """Loaded state and held inputs of every pattern; the clocks take turns."""

    def __init__(self, chains, held, clocks, per_clock, seed):
        generator = random.Random(seed)
        self.clocks = clocks
        self.count = per_clock * len(clocks)
        self.domain = [index % len(clocks) for index in range(self.count)]
        self.full = (1 << self.count) - 1
        self.state = {}
        for chain in chains:
            for flop in chain.flops:
                ones = generator.getrandbits(self.count)
                self.state[flop.name] = (ones, self.full & ~ones)
        self.held = {}
        for bit in held:
            ones = generator.getrandbits(self.count)
            self.held[bit] = (ones, self.full & ~ones)

    @staticmethod
    def bit(value, pattern):
        return (value[0] >> pattern) & 1

    def mask(self, clock):
        index = self.clocks.index(clock)
        return sum(1 << pattern for pattern in range(self.count) if self.domain[pattern] == index)


# ------------------------------------------------------------------------------
# Reference capture
# ------------------------------------------------------------------------------
class Reference:
    """Every register of the pre-scan netlist after one capture pulse, per pattern."""

    def __init__(self, arguments, cells, directions, chains, patterns, scan_in):
        self.netlist = Netlist(arguments.reference, directions)
        self.cells = cells
        self.evaluator = Evaluator(self.netlist, cells, arguments.bank)
        self.registers = {instance.name: instance for instance in self.evaluator.registers}
        self.patterns = patterns

        # Same registers on both sides
        loaded = {flop.name for chain in chains for flop in chain.flops}
        missing = sorted(plain(name) for name in loaded - set(self.registers))
        if missing:
            raise CaptureError(f"{len(missing)} registers of the routed netlist have no counterpart in the "
                               f"reference, e.g. {', '.join(missing[:SHOWN])}")
        unloaded = sorted(plain(name) for name in set(self.registers) - loaded)
        if unloaded:
            raise CaptureError(f"{len(unloaded)} registers of the reference are on no chain, "
                               f"e.g. {', '.join(unloaded[:SHOWN])}")

        # Clock of every register
        self.paths = {}
        for chain in chains:
            for flop in chain.flops:
                instance = self.registers[flop.name]
                root, gates, inversions = clock_path(self.netlist, cells, instance,
                                                     cells[instance.cell].register.clock)
                if inversions % 2:
                    raise CaptureError(f"{instance.plain} captures on the falling edge of {root}")
                if root != chain.domain:
                    raise CaptureError(f"{instance.plain} is clocked from {root} in the reference "
                                       f"and from {chain.domain} on chain {chain.index}")
                self.paths[instance.name] = (root, gates)

        # Inputs held through the capture
        full = patterns.full
        ports = {bit for name in self.netlist.ports for bit in port_bits(self.netlist, name)}
        self.inputs = {}
        for name, (direction, _) in self.netlist.ports.items():
            if direction == "input":
                for bit in port_bits(self.netlist, name):
                    self.inputs[bit] = (0, full)
        for bit in arguments.resets + ["test_mode"]:
            self.inputs[bit] = (full, 0)
        self.inputs.update(patterns.held)
        self.inputs.update(scan_in)
        absent = sorted(set(self.inputs) - ports)
        if absent:
            raise CaptureError(f"the reference lacks input ports {', '.join(absent[:SHOWN])}")

    def capture(self, unknown=tuple(ORIGINS)):
        """{register: (next state, clock passes, reset)} with X from the given origins."""
        full = self.patterns.full
        values = self.evaluator.settle(self.patterns.count, self.inputs, self.patterns.state, unknown)
        masks = {clock: self.patterns.mask(clock) for clock in self.patterns.clocks}

        # Each gate's latch samples while the clock is low, from the loaded state
        latches = {}
        for gate in self.evaluator.gates:
            latches[gate.name] = self.cells[gate.cell].gate.latch(values.pins(gate), full)

        result = {}
        for name, instance in self.registers.items():
            register = self.cells[instance.cell].register
            pins = values.pins(instance)
            state = self.patterns.state[name]
            root, gates = self.paths[name]
            passes = (masks[root], full & ~masks[root])
            for gate in gates:
                latch = latches[gate.name]
                passes = (passes[0] & latch[0], passes[1] | latch[1])
            following = choose(passes, evaluate_expression(register.next_state, pins, full), state)
            reset = (0, full)
            if register.clear:
                reset = evaluate_expression(register.clear, pins, full)
                following = choose(reset, (0, full), following)
            if register.preset:
                reset = evaluate_expression(register.preset, pins, full)
                following = choose(reset, (full, 0), following)
            result[name] = (following, passes, reset)
        return result

    def masked_kinds(self, result):
        """{register: {pattern: (origin, path)}} for every X of the reference."""
        full = self.patterns.full
        origins = [origin for origin, nets in self.evaluator.sources.items() if nets]

        # Each origin is settled alone, the others read 0, to tell which one an
        # X comes from. With one origin the whole run already is that one.
        alone = {}
        for origin in origins:
            alone[origin] = result if len(origins) == 1 else self.capture((origin,))

        kinds = {}
        for name, (following, passes, reset) in result.items():
            unknown = full & ~(following[0] | following[1])
            if not unknown:
                continue
            gated = bool(self.paths[name][1])
            for pattern in range(self.patterns.count):
                bit = 1 << pattern
                if not unknown & bit:
                    continue
                causes = [origin for origin in origins
                          if not (alone[origin][name][0][0] | alone[origin][name][0][1]) & bit]
                if not (reset[0] | reset[1]) & bit:
                    path = "reset"
                elif not (passes[0] | passes[1]) & bit:
                    path = "enable"
                else:
                    path = "data gated" if gated else "data ungated"
                origin = causes[0] if len(causes) == 1 else "together"
                kinds.setdefault(name, {})[pattern] = (origin, path)
        return kinds


def scan_in_at_capture(chains, patterns):
    """scan_in through each capture, which keeps the last bit shifted in."""
    values = {}
    for chain in chains:
        ones = 0
        for pattern in range(patterns.count):
            ones |= (patterns.bit(patterns.state[chain.flops[0].name], pattern) ^ chain.parity[0]) << pattern
        values[f"scan_in[{chain.index}]"] = (ones, patterns.full & ~ones)
    return values


# ------------------------------------------------------------------------------
# Gate-level run
# ------------------------------------------------------------------------------
def write_binding(path, netlist, clocks, resets, held):
    """The block's instance, every port bound to a signal of the harness."""
    positions = {bit: len(held) - 1 - index for index, bit in enumerate(held)}
    bindings = []
    for name, (direction, width) in netlist.ports.items():
        if direction != "input":
            expression = "scan_out" if name == "scan_out" else ""
        elif name in clocks:
            expression = f"clock[{clocks.index(name)}]"
        elif name in resets or name == "test_mode":
            expression = "1'b1"
        elif name in ("scan_en", "scan_in"):
            expression = name
        else:
            expression = ", ".join(f"held[{positions[bit]}]" for bit in port_bits(netlist, name))
            expression = f"{{{expression}}}" if width else expression
        bindings.append(f"  .{name:<11} ({expression})")
    with open(path, "w") as handle:
        handle.write(f"{netlist.module} dut (\n" + ",\n".join(bindings) + "\n);\n")


def write_stimulus(out, chains, patterns, held, shifts):
    """scan_in words of every shift cycle, and each pattern's clock and inputs."""
    load = os.path.join(out, "load.hex")
    table = os.path.join(out, "patterns.txt")
    digits = (len(chains) + 3) // 4
    with open(load, "w") as handle:
        for pattern in range(patterns.count):
            stream = [0] * shifts
            for chain in chains:
                for position, flop in enumerate(chain.flops):
                    value = patterns.bit(patterns.state[flop.name], pattern) ^ chain.parity[position]
                    stream[shifts - 1 - position] |= value << chain.index
            handle.writelines(f"{word:0{digits}x}\n" for word in stream)
        handle.writelines(f"{0:0{digits}x}\n" for _ in range(shifts))
    with open(table, "w") as handle:
        for pattern in range(patterns.count):
            word = 0
            for bit in held:
                word = (word << 1) | patterns.bit(patterns.held[bit], pattern)
            handle.write(f"{patterns.domain[pattern]} {word:x}\n")
    return load, table


def simulate(arguments, routed, chains, patterns, held, shifts):
    binding = os.path.join(arguments.out, "scan_capture_dut.svh")
    write_binding(binding, routed, arguments.clocks, arguments.resets, held)
    load, table = write_stimulus(arguments.out, chains, patterns, held, shifts)
    unload = os.path.join(arguments.out, "unload.txt")
    if os.path.exists(unload):
        os.remove(unload)
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        handle.write(f"-DCAPTURE_CHAINS={len(chains)}\n-DCAPTURE_HELD={len(held)}\n"
                     f"-DCAPTURE_CLOCKS={len(arguments.clocks)}\n")
        handle.write(f"-I{os.path.abspath(arguments.out)}\n")
        for path in arguments.model + [arguments.netlist, arguments.harness]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(arguments.simulator) + [
        "-f", files, "--top", "scan_capture_tb", "--seed", str(arguments.seed),
        f"+load={load}", f"+patterns={table}", f"+unload={unload}",
        f"+count={patterns.count}", f"+shifts={shifts}"]
    log = os.path.join(arguments.out, "capture.log")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {arguments.timeout} s"
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return status, lines, log, unload


def read_result(output, unload, chains, patterns, shifts, problems):
    """Sampled scan_out words as [pattern][shift] strings, scan_out[0] last."""
    done = [line for line in output if line.startswith("CAPTURE ")]
    unread = [line for line in done if not DONE_LINE.match(line)]
    if unread or not done:
        problems.append(("result", f"the harness did not finish: {unread[0] if unread else 'no CAPTURE DONE line'}"))
        return None
    match = DONE_LINE.match(done[-1])
    if int(match.group(1)) != patterns.count or int(match.group(4)) != patterns.count * shifts:
        problems.append(("result", f"the harness ran {match.group(1)} patterns and recorded {match.group(4)} words"))
        return None
    if not os.path.isfile(unload):
        problems.append(("result", "the harness wrote no unload file"))
        return None
    with open(unload) as handle:
        lines = handle.read().splitlines()
    bad = [line for line in lines if not UNLOAD_LINE.match(line) or len(line) != len(chains)]
    if bad:
        problems.append(("result", f"{len(bad)} unparsed unload lines, e.g. '{bad[0]}'"))
        return None
    if len(lines) != patterns.count * shifts:
        problems.append(("result", f"the unload file holds {len(lines)} words, {patterns.count * shifts} expected"))
        return None
    return [lines[pattern * shifts:(pattern + 1) * shifts] for pattern in range(patterns.count)]


# ------------------------------------------------------------------------------
# Comparison and report
# ------------------------------------------------------------------------------
class Outcome:
    def __init__(self, clocks):
        self.compared = 0
        self.mismatches = []
        self.unknowns = []
        self.masked = []
        self.by_clock = {clock: {"compared": 0, "changed": 0, "mismatches": 0, "masked": 0, "unknowns": 0}
                         for clock in clocks}


def compare(chains, patterns, words, result, kinds):
    outcome = Outcome(patterns.clocks)
    for pattern in range(patterns.count):
        clock = patterns.clocks[patterns.domain[pattern]]
        count = outcome.by_clock[clock]
        bit = 1 << pattern
        for chain in chains:
            size = len(chain.flops)
            last = chain.parity[-1] ^ chain.output
            for shift in range(size):
                position = size - 1 - shift
                flop = chain.flops[position]
                seen = words[pattern][shift][len(chains) - 1 - chain.index]
                following = result[flop.name][0]
                if not (following[0] | following[1]) & bit:
                    outcome.masked.append((pattern, clock, flop, kinds[flop.name][pattern]))
                    count["masked"] += 1
                    continue
                expected = 1 if following[0] & bit else 0
                if seen not in "01":
                    outcome.unknowns.append((pattern, clock, flop, expected, seen))
                    count["unknowns"] += 1
                    continue
                observed = int(seen) ^ last ^ chain.parity[position]
                outcome.compared += 1
                count["compared"] += 1
                count["changed"] += expected != patterns.bit(patterns.state[flop.name], pattern)
                if observed != expected:
                    outcome.mismatches.append((pattern, clock, flop, expected, observed))
                    count["mismatches"] += 1
    return outcome


def report(say, out, routed, cells, chains, patterns, outcome, problems):
    for chain in chains:
        say(f"chain {chain.index}  {chain.domain:<9} {len(chain.flops):5d} flops")
    say("scan-capture: patterns per clock: "
        + ", ".join(f"{clock} {patterns.domain.count(index)}" for index, clock in enumerate(patterns.clocks)))

    # Bits by clock
    columns = ("compared", "changed", "mismatches", "masked", "unknowns")
    say(f"{'clock':<10}" + "".join(f" {column:>10}" for column in columns))
    for clock in patterns.clocks:
        count = outcome.by_clock[clock]
        say(f"{clock:<10}" + "".join(f" {count[column]:>10}" for column in columns))
        if not count["changed"]:
            problems.append(("empty", f"no {clock} capture changed a compared register, "
                                      f"so a lost capture would pass"))
    total = outcome.compared + len(outcome.masked) + len(outcome.unknowns)
    say(f"compared bits {outcome.compared}, mismatches {len(outcome.mismatches)}, "
        f"unknowns {len(outcome.unknowns)}, masked {len(outcome.masked)}")

    # Masked bits by kind
    kinds = {}
    for pattern, clock, flop, kind in outcome.masked:
        kinds.setdefault(kind, [0, set()])
        kinds[kind][0] += 1
        kinds[kind][1].add(flop.name)
    share = 100.0 * len(outcome.masked) / total if total else 0.0
    say(f"masked share {share:.2f}% of {total} bits")
    for (origin, path), (count, flops) in sorted(kinds.items(), key=lambda item: -item[1][0]):
        say(f"  masked {count:>7} bits at {len(flops):>5} registers  {kind_text(origin, path)}")

    # Mismatches by clock gate
    groups = {}
    for pattern, clock, flop, expected, observed in outcome.mismatches:
        group = groups.setdefault(group_of(routed, cells, flop), [0, set()])
        group[0] += 1
        group[1].add(flop.name)
    for name, (count, flops) in sorted(groups.items(), key=lambda item: -item[1][0]):
        say(f"mismatches behind {name}: {count} bits at {len(flops)} registers")
    for pattern, clock, flop, expected, observed in outcome.mismatches[:SHOWN]:
        say(f"  mismatch pattern {pattern} ({clock}) {flop.plain}: expected {expected}, observed {observed}")
    for pattern, clock, flop, expected, seen in outcome.unknowns[:SHOWN]:
        say(f"  unknown pattern {pattern} ({clock}) {flop.plain}: expected {expected}, observed {seen}")

    # Masked and failing bits
    with open(os.path.join(out, "masked.txt"), "w") as handle:
        handle.write("pattern clock register origin/path\n")
        for pattern, clock, flop, (origin, path) in outcome.masked:
            handle.write(f"{pattern} {clock} {flop.plain} {origin}/{path.replace(' ', '_')}\n")
    with open(os.path.join(out, "mismatches.txt"), "w") as handle:
        handle.write("pattern clock register expected observed\n")
        for pattern, clock, flop, expected, observed in outcome.mismatches + outcome.unknowns:
            handle.write(f"{pattern} {clock} {flop.plain} {expected} {observed}\n")
    say(f"scan-capture: every masked bit in {out}/masked.txt, every failing bit in {out}/mismatches.txt")

    if not outcome.compared:
        problems.append(("empty", "no bit was compared"))
    if outcome.mismatches:
        problems.append(("mismatches", f"{len(outcome.mismatches)} captured bits differ from the reference"))
    if outcome.unknowns:
        problems.append(("unknowns", f"{len(outcome.unknowns)} unmasked bits are unknown"))


def finish(say, problems, out):
    for _, problem in problems:
        say(f"scan-capture: {problem}")
    if problems:
        say(f"scan-capture: failed on {', '.join(dict.fromkeys(key for key, _ in problems))}")
    say("SCAN CAPTURE FAIL" if problems else "SCAN CAPTURE PASS")
    if os.path.isdir(out):
        with open(os.path.join(out, "report.txt"), "w") as handle:
            handle.write("\n".join(say.lines) + "\n")
    return 1 if problems else 0


def run(arguments):
    say = Log()
    problems = []
    os.makedirs(arguments.out, exist_ok=True)

    # Inputs and tools
    if not arguments.simulator:
        return finish(say, [("setup", "no simulator command (--simulator)")], arguments.out)
    program = shlex.split(arguments.simulator)[0]
    if shutil.which(program) is None:
        return finish(say, [("setup", f"the simulator {program} is not installed")], arguments.out)
    for path in [arguments.netlist, arguments.reference, arguments.liberty, arguments.harness] + arguments.model:
        if not os.path.isfile(path):
            return finish(say, [("setup", f"{path} is missing")], arguments.out)
    if arguments.patterns < MINIMUM_PATTERNS:
        return finish(say, [("setup", f"{arguments.patterns} patterns per clock, at least "
                                      f"{MINIMUM_PATTERNS} are needed")], arguments.out)

    # Chains, registers and the reference
    start = time.time()
    try:
        cells, directions, routed = read_netlists(arguments)
        chains = trace_chains(routed)
        on_chain = {flop.name for chain in chains for flop in chain.flops}
        read = read_nets(routed)
        loose = [instance for instance in routed.instances.values()
                 if routed.is_flop(instance.cell) and instance.name not in on_chain]
        spares = [instance for instance in loose if is_unused_spare(routed, instance, read)]
        loose = [instance for instance in loose if instance not in spares]
        if loose:
            raise CaptureError(f"{len(loose)} flops are on no chain, e.g. {loose[0].plain}")
        for chain in chains:
            if chain.domain not in arguments.clocks:
                raise CaptureError(f"chain {chain.index} is clocked from {chain.domain}, no capture clock")
        fixed = set(arguments.clocks) | set(arguments.resets) | set(SCAN_PORTS)
        absent = sorted(fixed - {"scan_out"} - set(routed.ports))
        if absent:
            raise CaptureError(f"the netlist lacks ports {', '.join(absent)}")
        held = [bit for name, (direction, _) in routed.ports.items()
                if direction == "input" and name not in fixed for bit in port_bits(routed, name)]
        shifts = max(len(chain.flops) for chain in chains)
        patterns = Patterns(chains, held, arguments.clocks, arguments.patterns, arguments.seed)
        reference = Reference(arguments, cells, directions, chains, patterns, scan_in_at_capture(chains, patterns))
        result = reference.capture()
        kinds = reference.masked_kinds(result)
    except (CaptureError, NetlistError, LibertyError, OSError, ValueError, KeyError) as error:
        return finish(say, [("setup", str(error))], arguments.out)
    say(f"scan-capture: {arguments.netlist}: {len(on_chain)} flops on {len(chains)} chains, "
        f"{len(spares)} unused spare flops left out, {len(held)} held input bits")
    say(f"scan-capture: reference {arguments.reference}: {len(reference.registers)} registers, "
        f"{len(reference.evaluator.gates)} clock gates, evaluated in {time.time() - start:.0f} s")
    for index, clock in enumerate(patterns.clocks):
        if patterns.domain.count(index) < MINIMUM_PATTERNS:
            problems.append(("patterns", f"{clock} has {patterns.domain.count(index)} patterns"))

    # Simulation
    start = time.time()
    status, output, log, unload = simulate(arguments, routed, chains, patterns, held, shifts)
    say(f"scan-capture: simulation of {time.time() - start:.0f} s, exit {status}, log {log}")
    if status != 0:
        problems.append(("simulator", f"the simulator ended with {status}"))
    words = read_result(output, unload, chains, patterns, shifts, problems)
    if words is None:
        for line in output[-10:]:
            say(f"  | {line}")
        return finish(say, problems, arguments.out)

    outcome = compare(chains, patterns, words, result, kinds)
    try:
        report(say, arguments.out, routed, cells, chains, patterns, outcome, problems)
    except CaptureError as error:
        problems.append(("setup", str(error)))
    return finish(say, problems, arguments.out)


# ------------------------------------------------------------------------------
# Copy with one clock gate's test enable tied high
# ------------------------------------------------------------------------------
def tie_gate(arguments):
    cells, _, routed = read_netlists(arguments)
    evaluator = Evaluator(routed, cells, arguments.bank)

    # Registers behind each gate
    behind = {}
    for instance in evaluator.registers:
        _, gates, _ = clock_path(routed, cells, instance, cells[instance.cell].register.clock)
        if gates:
            behind.setdefault(gates[0].name, []).append(instance)

    # Gate enables under random loaded states, scan_en low
    width = 64
    full = (1 << width) - 1
    generator = random.Random(arguments.seed)
    inputs = {}
    for name, (direction, _) in routed.ports.items():
        if direction == "input":
            for bit in port_bits(routed, name):
                ones = generator.getrandbits(width)
                inputs[bit] = (ones, full & ~ones)
    for name in arguments.clocks + ["scan_en"]:
        inputs[name] = (0, full)
    for name in arguments.resets + ["test_mode"]:
        inputs[name] = (full, 0)
    state = {}
    for instance in evaluator.registers:
        ones = generator.getrandbits(width)
        state[instance.name] = (ones, full & ~ones)
    values = evaluator.settle(width, inputs, state)

    # The busiest gate whose enable takes both values
    candidates = []
    for gate in evaluator.gates:
        model = cells[gate.cell].gate
        if model.test is None or model.enable is None or gate.name not in behind:
            continue
        ones, zeros = values.pins(gate)[model.enable]
        if ones and zeros:
            candidates.append((-len(behind[gate.name]), gate.plain, gate, bin(ones).count("1")))
    if not candidates:
        raise CaptureError("no clock gate has an enable that takes both values")
    _, _, gate, opened = min(candidates)
    model = cells[gate.cell].gate

    start, end = gate.spans[model.test]
    with open(arguments.out, "w") as handle:
        handle.write(routed.text[:start] + "1'b1" + routed.text[end:])
    with open(arguments.gate_file, "w") as handle:
        handle.write(gate.plain + "\n")
    print(f"tie-gate: {gate.plain} ({gate.cell}) clocks {len(behind[gate.name])} registers, its enable "
          f"{model.enable} is open in {opened} of {width} random states; {model.test} now takes 1'b1")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("run", "tie-gate"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--liberty", required=True)
        command.add_argument("--model", action="append", default=[])
        command.add_argument("--out", required=True)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--clocks", default="core_clk,fe_clk,ahb_clk")
        command.add_argument("--resets", default="core_rst_n,fe_rst_n,ahb_rst_n")
        command.add_argument("--bank", default=r"RM_IHPSG13_")
        if name == "run":
            command.add_argument("--reference", required=True)
            command.add_argument("--simulator", default="")
            command.add_argument("--harness", required=True)
            command.add_argument("--patterns", type=int, default=32)
            command.add_argument("--timeout", type=int, default=1200)
        else:
            command.add_argument("--gate-file", required=True)
    arguments = parser.parse_args()
    arguments.clocks = [name for name in arguments.clocks.split(",") if name]
    arguments.resets = [name for name in arguments.resets.split(",") if name]
    if arguments.command == "run":
        return run(arguments)
    try:
        return tie_gate(arguments)
    except (CaptureError, NetlistError, LibertyError, OSError) as error:
        print(f"tie-gate: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
