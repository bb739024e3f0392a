#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chain_over_limit.py  Scan chain table with one chain over 2,000 flops
# ------------------------------------------------------------------------------
"""Writes a chain table, in the flow's format, that the floorplan check must
fail: chain 0 holds 2,001 flops, one over the limit, and the other seven chains
are legal."""

lengths = [2001, 900, 900, 900, 900, 900, 900, 140]

print("chain\tposition\tinstance\tclock\tx_um\ty_um")
for chain, length in enumerate(lengths):
    clock = "ring_clk" if chain == 7 else "clk"
    for position in range(length):
        print(f"{chain}\t{position}\tchain{chain}_flop{position}\t{clock}\t0.000\t0.000")
