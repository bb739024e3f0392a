#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_moved.py  ECO DEF with one SRAM macro moved
# ------------------------------------------------------------------------------
"""Copies a signed-off DEF with the data macro of way 7 moved one row north
(0.27 um). Every other instance keeps its place, so the frozen instance check
must fail on the macro alone."""

import argparse
import re
import sys

WAY = 7
SHIFT_Y = 270

MACRO = re.compile(rf"^(\s*- \S*way[^0-9/.]*{WAY}\b\S*data\S* fakeram\S* .*?\+ (?:PLACED|FIXED) \( -?\d+ )"
                   r"(-?\d+)( \).*)$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="signed-off DEF to copy")
    parser.add_argument("output", help="copy to write")
    args = parser.parse_args()

    moved = 0
    with open(args.def_file) as source, open(args.output, "w") as copy:
        for line in source:
            match = MACRO.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + SHIFT_Y}{match.group(3)}"
                moved += 1
            copy.write(line)
    if moved != 1:
        sys.exit(f"macro_moved: {moved} data macros of way {WAY} found, one expected")
    print(f"way {WAY}: data macro moved by {SHIFT_Y} DEF units north")


if __name__ == "__main__":
    main()
