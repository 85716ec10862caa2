#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_damage.py         damaged copies of hand-off views, for the fault
# ------------------------------------------------------------------------------
"""Take one arc out of a Liberty view and move one pin of a LEF abstract, in
place, so that the read-back check has faults to find."""
import argparse
import re
import sys


def fail(message):
    print("handoff_damage: " + message, file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def drop_arc(path, pin, arc):
    text = open(path).read()
    head = re.search(r'^    pin\("%s"\) \{' % re.escape(pin), text, re.MULTILINE)
    if not head:
        fail("%s has no pin %s" % (path, pin))
    end = group_end(text, head.start())
    block = text[head.start():end]
    for timing in re.finditer(r"^      timing\(\) \{", block, re.MULTILINE):
        stop = group_end(block, timing.start())
        if "timing_type : %s;" % arc in block[timing.start():stop]:
            block = block[:timing.start()] + block[stop:].lstrip("\n")
            break
    else:
        fail("pin %s has no %s arc" % (pin, arc))
    open(path, "w").write(text[:head.start()] + block + text[end:])


def move_pin(path, pin, step):
    text = open(path).read()
    head = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.MULTILINE | re.DOTALL)
    if not head:
        fail("%s has no pin %s" % (path, pin))

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return "RECT  %g %g %g %g ;" % (x0, y0 + step, x1, y1 + step)

    block, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, head.group(0))
    if not count:
        fail("pin %s has no shape" % pin)
    open(path, "w").write(text[:head.start()] + block + text[head.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", required=True, help="timing_type of the arc to take out")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--move", required=True, help="pin to move")
    parser.add_argument("--by", type=float, required=True, help="distance along y, in um")
    args = parser.parse_args()
    drop_arc(args.liberty, args.pin, args.arc)
    move_pin(args.lef, args.move, args.by)


if __name__ == "__main__":
    main()
