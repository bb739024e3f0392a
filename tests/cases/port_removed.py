#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_removed.py  LEF or Liberty view with the vrd_ready pin removed
# ------------------------------------------------------------------------------
"""Copies a LEF abstract or a timing model of the block without its vrd_ready
pin, which the view check must fail. The copy stays readable."""

import argparse
import re
import sys

REMOVED = "vrd_ready"


def without_lef_pin(text):
    match = re.search(rf"^\s*PIN {re.escape(REMOVED)}\n.*?^\s*END {re.escape(REMOVED)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no LEF pin {REMOVED}")
    return text[:match.start()] + text[match.end():]


def without_liberty_pin(text):
    match = re.search(rf'^\s*pin\s*\(\s*"?{REMOVED}"?\s*\)\s*{{', text, re.M)
    if not match:
        sys.exit(f"no Liberty pin {REMOVED}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[:match.start()] + text[end + 1:]
    sys.exit(f"Liberty pin {REMOVED} has no closing brace")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="LEF (.lef) or Liberty (.lib) file to copy")
    parser.add_argument("output", help="copy to write")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    text = without_lef_pin(text) if args.view.endswith(".lef") else without_liberty_pin(text)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
