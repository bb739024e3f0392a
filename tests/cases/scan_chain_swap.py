#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chain_swap.py  Layout netlist with two scan inputs swapped
# ------------------------------------------------------------------------------
"""Writes a copy of a layout netlist in which two flops of one chain have their
SI connections swapped. With positions 300 and 700 of chain 2, the chain runs
from scan_in through flops 0 to 299 and 700 to the end, 400 flops shorter than
its table says, and flops 300 to 699 form a loop. The shift simulation must
fail on chain 2 alone.

Usage: scan_chain_swap.py CHAIN_TABLE NETLIST OUTPUT
"""

import re
import sys

CHAIN = 2
POSITIONS = (300, 700)


def chain_instances(path):
    names = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == CHAIN:
                names[int(fields[1])] = fields[2].replace("\\", "")
    return [names[position] for position in POSITIONS]


def si_span(text, name):
    """Start and end of the net of the SI pin of instance name."""
    head = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if head is None:
        sys.exit(f"scan_chain_swap: {name} not found")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, head.end(), end)
    if pin is None:
        sys.exit(f"scan_chain_swap: {name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    table, netlist, output = sys.argv[1:4]
    with open(netlist) as handle:
        text = handle.read()

    first, second = sorted((si_span(text, name) for name in chain_instances(table)))
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]

    with open(output, "w") as handle:
        handle.write(text)
    print(f"chain {CHAIN}: SI of positions {POSITIONS[0]} and {POSITIONS[1]} swapped "
          f"({first_net.strip()} and {second_net.strip()})")


if __name__ == "__main__":
    main()
