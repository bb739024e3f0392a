#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_nets_dropped.py  Routed DEF without its NETS section
# ------------------------------------------------------------------------------
"""Copies a routed DEF and leaves out the NETS section, as a DEF written before
routing or cut short would. The wire growth report must fail on the copy,
because it has no signal wiring to compare."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF to copy")
    parser.add_argument("output", help="copy to write")
    args = parser.parse_args()

    inside = False
    dropped = 0
    with open(args.def_file) as source, open(args.output, "w") as copy:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            if inside:
                dropped += 1
                if line.startswith("END NETS"):
                    inside = False
                continue
            copy.write(line)
    if dropped == 0 or inside:
        sys.exit(f"def_nets_dropped: no complete NETS section in {args.def_file}")
    print(f"def_nets_dropped: {dropped} lines of NETS left out of {args.output}")


if __name__ == "__main__":
    main()
