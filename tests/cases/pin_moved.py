#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_moved.py  DEF pins with vrd_ready moved by 1 um
# ------------------------------------------------------------------------------
"""Writes the outline and pins of a DEF, with the vrd_ready pin moved 1 um
north, which the pin comparison against the original must fail."""

import argparse
import re
import sys

MOVED = "vrd_ready"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF to copy")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    header = re.search(r"\A.*?^DIEAREA [^\n]*\n", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;.*?^END PINS\n", text, re.S | re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not (header and pins and units):
        sys.exit(f"{args.def_file} has no DIEAREA, PINS or UNITS")

    statement = re.compile(rf"(^\s*- {re.escape(MOVED)} .*?\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)", re.S | re.M)
    moved, count = statement.subn(lambda match: f"{match.group(1)}{int(match.group(3)) + int(units.group(1))}",
                                  pins.group(0), count=1)
    if count != 1:
        sys.exit(f"no placed pin {MOVED}")

    with open(args.output, "w") as handle:
        handle.write(header.group(0) + "\n" + moved + "\nEND DESIGN\n")


if __name__ == "__main__":
    main()
