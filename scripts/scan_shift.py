# ------------------------------------------------------------------------------
# scan_shift.py             scan chain trace and shift run of a netlist
# ------------------------------------------------------------------------------
"""Usage: scan_shift.py --netlist V --chains TXT --out DIR --simulator CMD
                     --harness SV --model FILE ... [--seed N] [--margin N]

Prints one line per chain and SCAN PASS or SCAN FAIL; exits 0 only on a pass.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import NetlistError, Netlist, read_chain_report, read_pin_directions, trace_chain  # noqa: E402

DOMAINS = ["core_clk", "fe_clk", "ahb_clk"]
SHIFT_LINE = re.compile(r"^shift chain (\d+) (\S+) length (\d+) cycles (\d+) wrong (\d+) unknown (\d+) "
                        r"first_known (-?\d+) (PASS|FAIL)(.*)$")


def fail(message):
    print(f"scan-shift: {message}")
    print("SCAN FAIL")
    return 1


# ------------------------------------------------------------------------------
# Unused spare flops
# ------------------------------------------------------------------------------
def read_nets(netlist):
    """Nets that an instance input or an output port reads."""
    nets = set()
    for instance in netlist.instances.values():
        directions = netlist.directions.get(instance.cell, {})
        for pin, bits in instance.pins.items():
            if directions.get(pin) != "output":
                nets.update(bits)
    for name, source in netlist.aliases.items():
        nets.add(source)
    return nets


def is_unused_spare(netlist, instance, read):
    """A flop whose clock, data, scan and reset pins all come from tie-low
    cells and whose output nobody reads."""
    for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
        try:
            kind, what, inversions = netlist.source(netlist.net(instance, pin))
        except NetlistError:
            return False
        if kind != "pin" or inversions or what[1].cell != "sg13g2_tielo":
            return False
    outputs = [bit for pin, bits in instance.pins.items()
               if netlist.directions.get(instance.cell, {}).get(pin) == "output" for bit in bits]
    return not any(bit in read for bit in outputs)


# ------------------------------------------------------------------------------
# Trace against the stitcher's report
# ------------------------------------------------------------------------------
def trace(arguments):
    directions = read_pin_directions(arguments.model)
    netlist = Netlist(arguments.netlist, directions)
    report = read_chain_report(arguments.chains)
    problems = {}
    traced = {}
    general = []

    width = netlist.ports.get("scan_in", (None, None))[1]
    count = abs(width[0] - width[1]) + 1 if width else 0
    if sorted(report) != list(range(count)):
        general.append(f"the report lists chains {sorted(report)}, the netlist has {count} scan inputs")

    for index in range(count):
        chain = trace_chain(netlist, index)
        traced[index] = chain
        found = problems.setdefault(index, list(chain.problems))
        if index not in report:
            continue
        domain, flops, first, last = report[index]
        if len(chain.flops) != flops:
            found.append(f"{len(chain.flops)} flops traced, {flops} in the report")
        if chain.flops and (chain.flops[0].plain != first or chain.flops[-1].plain != last):
            found.append(f"ends {chain.flops[0].plain} / {chain.flops[-1].plain}, the report has {first} / {last}")
        for clock, members in chain.domains.items():
            if clock != domain:
                found.append(f"{len(members)} flops clocked from {clock}, e.g. {members[0].plain}")

    # Every flop sits on one chain but the unused spares, which are listed
    on_chain = {flop.name for chain in traced.values() for flop in chain.flops}
    loose = [instance for instance in netlist.instances.values()
             if netlist.is_flop(instance.cell) and instance.name not in on_chain]
    read = read_nets(netlist)
    spares = [instance for instance in loose if is_unused_spare(netlist, instance, read)]
    loose = [instance for instance in loose if instance not in spares]
    if spares:
        print(f"scan-shift: {len(spares)} unused spare flops (every input tied low, output open) are on no chain, "
              f"e.g. {spares[0].plain}")
    if loose:
        general.append(f"{len(loose)} flops are on no chain, e.g. {loose[0].plain} ({loose[0].cell})")
    return report, traced, problems, general, len(on_chain)


# ------------------------------------------------------------------------------
# Shift run
# ------------------------------------------------------------------------------
def shift(arguments, report, traced):
    os.makedirs(arguments.out, exist_ok=True)
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for path in arguments.model + [arguments.netlist, arguments.harness]:
            handle.write(os.path.abspath(path) + "\n")

    plusargs = [f"+margin={arguments.margin}"]
    for index, (domain, flops, _, _) in sorted(report.items()):
        inversions = traced[index].inversions if index in traced else 0
        plusargs += [f"+length_{index}={flops}", f"+domain_{index}={DOMAINS.index(domain)}",
                     f"+invert_{index}={inversions % 2}"]

    command = shlex.split(arguments.simulator) + ["-f", files, "--top", "scan_shift_tb",
                                                  "--seed", str(arguments.seed)] + plusargs
    log = os.path.join(arguments.out, "shift.log")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return status, lines, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", ""))
    parser.add_argument("--harness", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if not arguments.simulator:
        return fail("no simulator command (--simulator or SCAN_SIMULATOR)")
    for path in [arguments.netlist, arguments.chains, arguments.harness] + arguments.model:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")

    start = time.time()
    try:
        report, traced, problems, general, flops = trace(arguments)
    except (NetlistError, OSError, ValueError) as error:
        return fail(str(error))
    unknown = sorted({domain for domain, _, _, _ in report.values()} - set(DOMAINS))
    if unknown:
        return fail(f"the harness has no clock for {', '.join(unknown)}")
    print(f"scan-shift: {arguments.netlist}: {flops} flops on {len(traced)} chains, "
          f"traced in {time.time() - start:.0f} s")

    start = time.time()
    status, lines, log = shift(arguments, report, traced)
    print(f"scan-shift: shift run of {time.time() - start:.0f} s, exit {status}, log {log}")

    # Every line of the harness's result must be read
    results = {}
    verdict = None
    for line in lines:
        if line.startswith("shift chain "):
            match = SHIFT_LINE.match(line)
            if not match:
                general.append(f"unreadable line of the harness: {line}")
                continue
            index = int(match.group(1))
            if index in results:
                general.append(f"chain {index} is reported twice")
            results[index] = match
        elif line.startswith("SHIFT "):
            verdict = line
    if status != 0:
        general.append(f"the simulator ended with {status}")
    if verdict is None:
        general.append("the harness gave no verdict")
        for line in lines[-15:]:
            print(f"  | {line}")
    elif verdict != "SHIFT PASS" and all(match.group(8) == "PASS" for match in results.values()):
        general.append(f"the harness said {verdict}")

    failed = 0
    for index in sorted(report):
        domain, flops, _, _ = report[index]
        match = results.get(index)
        found = problems.get(index, [])
        if match is None:
            shifted = "no result"
        else:
            shifted = (f"shift {match.group(8)}, wrong {match.group(5)}, unknown {match.group(6)}, "
                       f"first known {match.group(7)}{match.group(9)}")
        length = len(traced[index].flops) if index in traced else 0
        passed = match is not None and match.group(8) == "PASS" and not found
        failed += not passed
        print(f"chain {index}  {domain:<9} {flops:5d} flops, {length:5d} traced  {shifted}  "
              f"{'PASS' if passed else 'FAIL'}")
        for problem in found[:10]:
            print(f"    {problem}")
        if len(found) > 10:
            print(f"    and {len(found) - 10} more")

    for problem in general:
        print(f"scan-shift: {problem}")
    if failed or general:
        print(f"SCAN FAIL ({failed} of {len(report)} chains failed)")
        return 1
    print(f"SCAN PASS ({len(report)} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
