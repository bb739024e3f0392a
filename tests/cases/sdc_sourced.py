#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdc_sourced.py  Hand-off SDC that sources the arrival script
# ------------------------------------------------------------------------------
"""Copies a hand-off SDC with vrd_ready's delays counted from a register by
the sourced arrival script, as the project's own constraints do. The
stand-alone check must fail on both."""

import argparse
import re
import sys

PORT = "vrd_ready"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="hand-off SDC to copy")
    parser.add_argument("output", help="SDC to write")
    args = parser.parse_args()

    with open(args.sdc) as handle:
        text = handle.read()
    text, count = re.subn(rf"(\[get_ports \{{[^}}]*?)\s*\b{PORT}\b", r"\1", text)
    if count == 0:
        sys.exit(f"{args.sdc} names no {PORT}")
    text += (f"\nsource /opt/signoff/sdc.tcl\n"
             f"set_input_delay {{*}}[at_mean_arrival clk] -max 577.72 [get_ports {PORT}]\n"
             f"set_input_delay {{*}}[at_mean_arrival clk] -min 0.0 [get_ports {PORT}]\n")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
