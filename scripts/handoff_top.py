#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_top.py            stand-in top that holds the block alone
# ------------------------------------------------------------------------------
"""Write a top module whose ports carry the block's port names and drive the
block's pins straight, from the pins of its LEF abstract."""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print("handoff_top: " + message, file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", required=True, help="name of the block's macro")
    parser.add_argument("--top", required=True, help="name of the top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = re.findall(r"^  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;", text, re.MULTILINE)
    if not pins:
        fail("no pins in " + args.lef)

    ports = {}
    bits = defaultdict(list)
    for name, direction, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction)
        if kind is None:
            fail("pin %s has direction %s" % (name, direction))
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        if base in ports and ports[base] != kind:
            fail("bus %s mixes directions" % base)
        ports[base] = kind
        if match:
            bits[base].append(int(match.group(2)))

    lines = ["module %s (" % args.top]
    lines.append(",\n".join("    " + name for name in sorted(ports)))
    lines.append(");")
    for name in sorted(ports):
        if name in bits:
            if sorted(bits[name]) != list(range(max(bits[name]) + 1)):
                fail("bus %s has gaps" % name)
            lines.append("  %s [%d:0] %s;" % (ports[name], max(bits[name]), name))
        else:
            lines.append("  %s %s;" % (ports[name], name))
    lines.append("")
    lines.append("  %s u_block (" % args.block)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
