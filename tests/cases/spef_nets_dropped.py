#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_nets_dropped.py  SPEF without the nets of the fill tag buffer
# ------------------------------------------------------------------------------
"""Copies a SPEF file and leaves out every net that reaches a flop of
u_fill.buffer_tag_word, as a cut-short extraction would. The margin map must
fail on the copy, because those nets have loads and no extracted wires."""

import re
import sys

source, target = sys.argv[1:3]
dropped_cells = re.compile(r"^u_fill\\?\.buffer_tag_word")

names = {}
kept = []
block = []
in_map = False
dropped = 0

with open(source) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
            in_map = False
        if in_map:
            match = re.match(r"^\*(\d+) (\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)

        if line.startswith("*D_NET"):
            block = [line]
            continue
        if block:
            block.append(line)
            if line.startswith("*END"):
                cells = re.findall(r"^\*I \*(\d+):", "".join(block), re.MULTILINE)
                if any(dropped_cells.match(names.get(cell, "")) for cell in cells):
                    dropped += 1
                else:
                    kept.extend(block)
                block = []
            continue
        kept.append(line)

if dropped == 0:
    sys.exit(f"spef_nets_dropped: no net of u_fill.buffer_tag_word in {source}")

with open(target, "w") as output:
    output.writelines(kept)
print(f"spef_nets_dropped: {dropped} nets left out of {target}")
