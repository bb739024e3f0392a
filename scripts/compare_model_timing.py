#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_model_timing.py  Port slacks of the model against the flat layout
# ------------------------------------------------------------------------------
"""Compares the worst setup and hold slack of each port between the flat layout
and the top around the timing model, by port group, and writes the table as a
reStructuredText report. Differences over the tolerance are listed as
findings.

Exit code 0 when both sides time the same ports, 1 when a port is timed on one
side only, 2 when a table cannot be read.
"""

import argparse
import math
import os
import re

from layout_data import CheckError, run

TOLERANCE_PS = 5.0

# Port groups by edge and direction, each with the ports' base names
GROUPS = (
    ("west inputs", ("req_valid", "req_data", "vrd_ready")),
    ("west outputs", ("req_ready", "vrd_valid", "vrd_data")),
    ("east inputs", ("mis_credit", "fil_valid", "fil_data")),
    ("east outputs", ("mis_valid", "mis_data", "mis_link_up")),
    ("north inputs", ("inv_valid", "inv_data")),
    ("north outputs", ("inv_ready", "inv_done")),
    ("ring inputs", ("ring_node", "ring_in_valid", "ring_in_data")),
    ("ring outputs", ("ring_out_valid", "ring_out_data")),
    ("scan inputs", ("scan_in",)),
    ("scan outputs", ("scan_out",)),
    ("resets", ("rst_n", "ring_rst_n")),
)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def slack(text):
    value = float(text)
    return None if math.isinf(value) else value


def read_table(path):
    """{port: (setup slack, hold slack)} in ps, None where the port is untimed."""
    if not os.path.isfile(path):
        raise CheckError(f"missing table {path}")
    ports = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[0] != "port":
        raise CheckError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}: cannot read '{line}'")
        ports[fields[0]] = (slack(fields[2]), slack(fields[3]))
    if not ports:
        raise CheckError(f"{path} times no port")
    return ports


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, bases in GROUPS:
        if base in bases:
            return name
    raise CheckError(f"port {port} is in no group")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def compare(flat, model):
    """Per group and check: (flat worst, model worst, worst port difference and its port)."""
    rows = {}
    for name, _ in GROUPS:
        ports = sorted(port for port in flat if group_of(port) == name)
        for index, check in enumerate(("setup", "hold")):
            flat_worst = worst(flat[port][index] for port in ports)
            model_worst = worst(model[port][index] for port in ports)
            largest = (0.0, "")
            for port in ports:
                pair = (flat[port][index], model[port][index])
                if None in pair:
                    if pair != (None, None):
                        largest = max(largest, (math.inf, port))
                    continue
                largest = max(largest, (abs(pair[1] - pair[0]), port))
            rows[(name, check)] = (flat_worst, model_worst, largest)
    return rows


def number(value):
    return "untimed" if value is None else f"{value:+.1f}"


def difference(flat_worst, model_worst):
    if flat_worst is None or model_worst is None:
        return "n/a"
    return f"{model_worst - flat_worst:+.1f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="name of the database, for the report")
    parser.add_argument("--tables", required=True, help="folder with flat_CORNER.tsv and model_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("-o", "--output", required=True, help="report to write")
    args = parser.parse_args()

    results = {}
    failed = False
    for corner in args.corners:
        flat = read_table(os.path.join(args.tables, f"flat_{corner}.tsv"))
        model = read_table(os.path.join(args.tables, f"model_{corner}.tsv"))
        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        good = not only_flat and not only_model
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} ports/{corner}: {len(set(flat) & set(model))} ports on both sides; "
              f"flat only {only_flat[:5] or 'none'}, model only {only_model[:5] or 'none'}")
        if good:
            results[corner] = compare(flat, model)
    if failed:
        return 1

    lines = [f"Timing model against the flat layout, database {args.database}", ""]
    lines.append("Worst port slack in ps by port group. The difference is model minus flat,")
    lines.append("and the largest is that of one port, over the group's ports.")
    lines.append("")
    header = ["Port group"]
    checks = [(corner, check) for corner in args.corners for check in ("setup", "hold")]
    for corner, check in checks:
        label = f"{corner.upper()} {check}"
        header += [f"{label} flat", "model", "diff", "largest"]
    rows = []
    findings = []
    for name, _ in GROUPS:
        row = [name]
        for corner, check in checks:
            flat_worst, model_worst, (largest, port) = results[corner][(name, check)]
            row += [number(flat_worst), number(model_worst), difference(flat_worst, model_worst),
                    "n/a" if not port else f"{largest:.1f}"]
            if port and largest > TOLERANCE_PS:
                findings.append(f"{name}, {corner.upper()} {check}: {largest:.1f} ps at {port}")
        rows.append(row)
    lines += simple_table(header, rows)
    lines += ["", f"Ports that differ by more than {TOLERANCE_PS:.0f} ps, the worst port of each group:", ""]
    lines += [f"- {finding}" for finding in findings] or ["- none"]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for corner, check in checks:
        largest = max(results[corner][(name, check)][2][0] for name, _ in GROUPS)
        print(f"FIGURE model_difference_ps/{corner}/{check} {largest:.1f}")
    for finding in findings:
        print(f"FINDING {finding}")
    return 0


if __name__ == "__main__":
    run(main)
