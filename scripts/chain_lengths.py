#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chain_lengths.py  Scan chain lengths from the flow's chain table
# ------------------------------------------------------------------------------
"""Prints the length and clock of each scan chain and fails when one holds over
2,000 flops."""

import argparse

from layout_data import read_chains, report, run

CHAIN_LIMIT = 2000


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chain_file")
    args = parser.parse_args()

    chains = read_chains(args.chain_file)
    for index, entries in sorted(chains.items()):
        clocks = sorted({clock for _, _, clock in entries})
        print(f"chain {index}  {len(entries):5d} flops  {' '.join(clocks)}")
    longest = max((len(entries) for entries in chains.values()), default=0)
    print(f"FIGURE scan_chain_max_flops {longest}")
    return report([(chains and longest <= CHAIN_LIMIT, "chain_length",
                    f"longest of {len(chains)} chains holds {longest} flops, limit {CHAIN_LIMIT}")])


if __name__ == "__main__":
    run(main)
