#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# synth_summary.py  Cell classes and flops by unit of a netlist
# ------------------------------------------------------------------------------
"""Usage: synth_summary.py CELLS_RPT NETLIST > summary.txt"""

import re
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("flops",         re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("clock gates",   re.compile(r"^ICG")),
    ("macros",        re.compile(r"^fakeram")),
    ("buffers",       re.compile(r"^(BUF|HB)")),
    ("combinational", re.compile(r".")),
]


def cell_class(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return "combinational"


def read_usage(path):
    usage = {}
    row = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = row.match(line)
            if match and match.group(3) != "cells":
                usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not usage:
        sys.exit(f"synth_summary: no cell rows in {path}")
    return usage


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "top"
    head = re.sub(r"\[\d+\]", "[*]", parts[0])
    if head.startswith("g_") and len(parts) > 2:
        return head + "." + parts[1]
    return head


def read_flops(path):
    flops = Counter()
    instance = re.compile(r"^\s*((?:DFF|SDF|ASYNC_DFF)\S*)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                flops[unit_of(match.group(2))] += 1
    return flops


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    usage = read_usage(sys.argv[1])
    flops = read_flops(sys.argv[2])

    # cell classes
    counts = defaultdict(int)
    areas = defaultdict(float)
    for name, (count, area) in usage.items():
        label = cell_class(name)
        counts[label] += count
        areas[label] += area
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    print(f"{'class':<16}{'cells':>8}{'area um2':>12}")
    for label, _ in CLASSES:
        print(f"{label:<16}{counts[label]:>8}{areas[label]:>12.1f}")
    print(f"{'total':<16}{total_count:>8}{total_area:>12.1f}")
    print(f"{'standard cells':<16}{total_count - counts['macros']:>8}"
          f"{total_area - areas['macros']:>12.1f}")
    print()

    # threshold voltage mix
    flavours = Counter()
    for name, (count, _) in usage.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            flavours[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]] += count
    flavour_total = sum(flavours.values())
    print(f"{'flavour':<16}{'cells':>8}{'share %':>12}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / flavour_total if flavour_total else 0.0
        print(f"{flavour:<16}{flavours[flavour]:>8}{share:>12.1f}")
    print()

    # flops by unit
    print(f"{'unit':<32}{'flops':>8}")
    for unit, count in sorted(flops.items(), key=lambda item: -item[1]):
        print(f"{unit:<32}{count:>8}")
    print(f"{'total':<32}{sum(flops.values()):>8}")


if __name__ == "__main__":
    main()
