#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_make.py            design.json as make variables
# ------------------------------------------------------------------------------
"""Prints the entries of design.json that the Makefile needs as make variables."""

import json
import sys


def words(values):
    return " ".join(str(value) for value in values)


def main(path):
    with open(path) as handle:
        design = json.load(handle)

    resets = [design["reset"], *design.get("more_resets", [])]
    bench = design["bench"]
    lines = [
        f"TOP := {design['top']}",
        f"RTL_FILES := {words(design['files'])}",
        f"RTL_INC := {words(design.get('inc', []))}",
        f"CLOCK_PORTS := {words(clock['port'] for clock in design['clocks'])}",
        f"MAIN_PERIOD_NS := {design['clocks'][0]['period_ns']}",
        f"RESET_PORTS := {words(reset['port'] for reset in resets)}",
        f"BENCH_TOP := {bench['top']}",
        f"BENCH_FILES := {words(bench['files'])}",
        f"BENCH_INC := {words(bench.get('inc', []))}",
        f"BENCH_RUNS := {words(range(1, len(bench['plusargs']) + 1))}",
    ]
    lines += [f"BENCH_PLUSARGS_{number} := {plusargs}" for number, plusargs in enumerate(bench["plusargs"], 1)]
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1])
