#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : sign-off power report summed by unit
# ============================================================================
"""Sum the per-instance power that sign-off wrote (power/instances.tsv) by
unit of the design, for the run records.

usage: power_by_unit.py INSTANCES.tsv [INSTANCES.tsv ...]
"""
import collections
import csv
import re
import sys

# Units by instance name, first match wins
UNITS = [
    ("SRAM macros",                    lambda name, cell: cell.startswith("RM_")),
    ("Partitions",                     lambda name, cell: cell == "fft_engine"),
    ("SRAM delay-line registers",      lambda name, cell: ".g_macro.u_delay." in name),
    ("Register delay lines",           lambda name, cell: re.match(r"u_bf2i+_\d\.g_registers\.u_delay\.", name)),
    ("Twiddle units",                  lambda name, cell: name.startswith("u_twiddle")),
    ("Peak search",                    lambda name, cell: name.startswith("u_peak")),
    ("Butterflies",                    lambda name, cell: name.startswith("u_bf2")),
    ("Clock tree buffers",             lambda name, cell: name.startswith("clkbuf")),
    ("Repair buffers and delay cells", lambda name, cell: re.match(r"(rebuffer|fanout|hold|input|output|load_slew|split|wire|pad)\d", name)),
]

LINES = {
    "u_bf2i_1": 32, "u_bf2ii_1": 16, "u_bf2i_2": 8,
    "u_bf2ii_2": 4, "u_bf2i_3": 2, "u_bf2ii_3": 1,
}


def unit_of(name, cell):
    for unit, test in UNITS:
        if test(name, cell):
            return unit
    return "Other logic"


def main(paths):
    for path in paths:
        power = collections.Counter()
        cells = collections.Counter()
        lines = collections.Counter()
        total = 0.0
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"].startswith("sg13g2_fill"):
                    continue
                name = row["instance"].replace("\\", "")
                milliwatts = float(row["total_w"]) * 1e3
                unit = unit_of(name, row["cell"])
                power[unit] += milliwatts
                cells[unit] += 1
                total += milliwatts
                line = name.split(".")[0]
                if unit == "Register delay lines" and line in LINES:
                    lines[LINES[line]] += milliwatts
        print(path)
        print("  %-32s %9s %7s" % ("Unit", "mW", "Cells"))
        for unit, milliwatts in power.most_common():
            print("  %-32s %9.2f %7d" % (unit, milliwatts, cells[unit]))
        print("  %-32s %9.2f" % ("Total", total))
        for depth in sorted(lines, reverse=True):
            print("  %-32s %9.2f" % ("Register line, depth %d" % depth, lines[depth]))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1:])
