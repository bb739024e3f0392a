#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_row_dropped.py  Hold buffer table without its first buffer
# ------------------------------------------------------------------------------
"""Copies a hold buffer table of scripts/recovery_timing.tcl without the row of
its first buffer, as a table of another layout would be. The hold removal must
refuse to choose on it."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_row_dropped.py TABLE COPY")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    if len(lines) < 3 or not lines[0].startswith("instance\t"):
        sys.exit(f"{sys.argv[1]} is no hold buffer table")
    with open(sys.argv[2], "w") as handle:
        handle.writelines([lines[0]] + lines[2:])
    print(f"hold_row_dropped: {lines[1].split()[0]} left out")


if __name__ == "__main__":
    main()
