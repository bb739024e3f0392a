#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cells_shifted.py  ECO DEF with 4% of the cells shifted
# ------------------------------------------------------------------------------
"""Copies a signed-off DEF with every 25th placed standard cell (or every
--every), taps, fillers and decaps left out, moved one site (0.054 um) east.
The macros, pins and rows stay, so the frozen instance check must fail on the
kept share alone, which falls to about 96%."""

import argparse
import re
import sys

EVERY = 25
SHIFT_X = 54
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP", "fakeram")

CELL = re.compile(r"^(\s*- \S+ (\S+) .*?\+ PLACED \( )(-?\d+)( -?\d+ \).*)$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="signed-off DEF to copy")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--every", type=int, default=EVERY, help="shift every Nth cell")
    args = parser.parse_args()

    cells = 0
    shifted = 0
    with open(args.def_file) as source, open(args.output, "w") as copy:
        for line in source:
            match = CELL.match(line)
            if match and not match.group(2).startswith(UNCOUNTED):
                cells += 1
                if cells % args.every == 0:
                    line = f"{match.group(1)}{int(match.group(3)) + SHIFT_X}{match.group(4)}"
                    shifted += 1
            copy.write(line)
    if not shifted:
        sys.exit("cells_shifted: no placed cells found")
    print(f"{shifted} of {cells} cells shifted by {SHIFT_X} DEF units east")


if __name__ == "__main__":
    main()
