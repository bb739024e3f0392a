#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chain_order_swapped.py  Chain table with two neighbouring flops swapped
# ------------------------------------------------------------------------------
"""Copies a chain table of the flow and swaps positions 10 and 11 of chain 0, so
that the floorplan check must fail the stitching of chain 0 against the
placed design, while the table alone stays legal."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().splitlines()

header, rows = lines[0], [line.split("\t") for line in lines[1:]]
chain0 = [index for index, row in enumerate(rows) if row[0] == "0"]
first, second = chain0[10], chain0[11]
rows[first][2:], rows[second][2:] = rows[second][2:], rows[first][2:]

with open(target, "w") as handle:
    handle.write("\n".join([header] + ["\t".join(row) for row in rows]) + "\n")
