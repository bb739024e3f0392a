#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_args.py  Chain lengths and inversions for the shift bench
# ------------------------------------------------------------------------------
"""Writes the plusargs of tests/scan_shift_tb.sv from the flow's chain table and
the layout netlist: for each chain its length, whether it inverts and its clock.

A chain inverts once at each flop, because the scan flop has only QN, and once
at each inverter between two flops or ahead of scan_out. Only the inverters are
read from the netlist, by following SI pins back through buffers and
inverters. Which flop feeds which is left to the simulation.

Exit code 0 when the arguments are written, 2 when an input cannot be read.
"""

import argparse
import re

from layout_data import CheckError, read_chains, run

CHAIN_COUNT = 8
CLOCKS = ("clk", "ring_clk")
BUFFER_CELLS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
FLOP_CELLS = re.compile(r"^SDF")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Cell and pins of every instance, and the driver of every net."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        instances[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "H", "L", "GCLK"):
                drivers[net] = net_name(name)
    if not instances:
        raise CheckError(f"{path} holds no instances")
    return instances, drivers


def inverters_before(net, instances, drivers):
    """Inverters between a net and the flop or port that drives it."""
    count = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return count
        cell, pins = instances[driver]
        if FLOP_CELLS.match(cell):
            return count
        if INVERTER_CELLS.match(cell):
            count += 1
        elif not BUFFER_CELLS.match(cell):
            return count
        net = pins.get("A", "")
    raise CheckError(f"no flop or port found behind net {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain table of the flow")
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--output", required=True, help="plusargs file to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{args.chains} gives chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    instances, drivers = read_netlist(args.netlist)

    lines = []
    for index in range(CHAIN_COUNT):
        entries = chains[index]
        positions = [position for position, _, _ in entries]
        if positions != list(range(len(entries))):
            raise CheckError(f"chain {index} has gaps or repeats in its positions")
        clocks = {clock for _, _, clock in entries}
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            raise CheckError(f"chain {index} has clocks {sorted(clocks)}")

        inversions = 0
        for _, name, _ in entries:
            if name not in instances:
                raise CheckError(f"chain {index}: {name} is not in the netlist")
            cell, pins = instances[name]
            if not FLOP_CELLS.match(cell) or "SI" not in pins:
                raise CheckError(f"chain {index}: {name} is a {cell}, not a scan flop")
            inversions += 1 + inverters_before(pins["SI"], instances, drivers)
        inversions += inverters_before(f"scan_out[{index}]", instances, drivers)

        clock = clocks.pop()
        lines.append(f"+scan_length_{index}={len(entries)}")
        lines.append(f"+scan_invert_{index}={inversions % 2}")
        lines.append(f"+scan_clock_{index}={CLOCKS.index(clock)}")
        print(f"chain {index}  {len(entries):5d} flops  {inversions:5d} inverting stages  {clock}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    run(main)
