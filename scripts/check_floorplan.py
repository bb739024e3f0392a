#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  Floorplan, pin, macro and scan chain targets
# ------------------------------------------------------------------------------
"""Holds the layout and the flow's settings to the floorplan and scan targets.

Exit code 0 when every check passes, 1 when one fails, 2 when an input cannot
be read.
"""

import argparse
import os
import re

from layout_data import (CheckError, component_area, platform_lefs, read_chains,
                         read_def, read_lef, report, routing_layers, run)

START_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = (1.8, 2.2)
CHAIN_COUNT = 8
CHAIN_LIMIT = 2000
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")
RAM_MASTER = "fakeram_256x64"
MACRO_HALO = 1.0
CHANNEL_WIDTH = (13.0, 15.0)
WEST_STRIP_MIN = 20.0

# Interface of each port by its name
PORT_SIDES = [
    (r"^(req_|vrd_|clk$|rst_n$)", "west"),
    (r"^(mis_|fil_)", "east"),
    (r"^inv_", "north"),
    (r"^(ring_|scan_)", "south"),
]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

def read_settings(flow_dir):
    settings = {}
    text = ""
    for name in ("setup.tcl", "floorplan.tcl", "scan.tcl", "place.tcl"):
        path = os.path.join(flow_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing flow file {path}")
        with open(path) as handle:
            content = handle.read()
        text += content
        for match in re.finditer(r"^set\s+(\w+)\s+(\S+)\s*$", content, re.M):
            settings[match.group(1)] = match.group(2)
    return settings, text


def check_settings(flow_dir):
    settings, text = read_settings(flow_dir)
    results = []

    def number(name):
        if name not in settings:
            raise CheckError(f"the flow sets no {name}")
        return float(settings[name])

    utilization = 100 * number("utilization")
    results.append((abs(utilization - START_UTILIZATION) < 0.01, "setting_utilization",
                    f"start utilization {utilization:.1f}%, target {START_UTILIZATION:.1f}%"))

    aspect = number("aspect_ratio")
    results.append((ASPECT_RATIO[0] <= aspect <= ASPECT_RATIO[1], "setting_aspect",
                    f"core height over width {aspect:.2f}"))

    low, high = settings.get("signal_layers", "").split("-") if "-" in settings.get("signal_layers", "") else ("", "")
    ok = None not in (layer_number(low), layer_number(high)) and \
        layer_number(SIGNAL_LAYERS[0]) <= layer_number(low) <= layer_number(high) <= layer_number(SIGNAL_LAYERS[1])
    results.append((ok, "setting_signal_layers", f"signals on {low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}"))

    pins = re.findall(r"define_pdn_grid\s[^\n]*-pins\s+(\S+)", text)
    results.append((pins == [SUPPLY_LAYERS[1]], "setting_supply_pins", f"supply pins on {', '.join(pins) or 'nothing'}"))

    straps = set(re.findall(r"add_pdn_stripe\s[^\n]*-layer\s+(\S+)", text))
    missing = [layer for layer in SUPPLY_LAYERS if layer not in straps]
    results.append((not missing, "setting_supply_straps",
                    f"straps on {', '.join(sorted(straps))}" + (f", none on {', '.join(missing)}" if missing else "")))

    count, limit = int(number("scan_chain_count")), int(number("scan_chain_limit"))
    results.append((count == CHAIN_COUNT and limit <= CHAIN_LIMIT, "setting_scan",
                    f"{count} chains of at most {limit} flops"))
    return results


# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

def ram_pin_side(macro, component):
    """Edge of the placed macro that holds its signal pins."""
    xs = [rect[0] for direction, use, rect in macro.pins.values() if use == "SIGNAL" and rect]
    west = sum(xs) / len(xs) < macro.width / 2
    if component.orient in ("FN", "MY", "S", "R180"):
        west = not west
    return "west" if west else "east"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_floorplan(design, macros):
    results = []
    core_x0 = min(row[0] for row in design.rows)
    core_y0 = min(row[1] for row in design.rows)
    core_x1 = max(row[2] for row in design.rows)
    core_y1 = max(row[3] for row in design.rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Start utilization
    used = component_area(design, macros)
    utilization = 100 * used / core_area
    results.append((abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "start_utilization",
                    f"{utilization:.1f}% of {core_area:.0f} um2 (cells, taps and macros), "
                    f"target {START_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%"))

    width, height = core_x1 - core_x0, core_y1 - core_y0
    results.append((ASPECT_RATIO[0] <= height / width <= ASPECT_RATIO[1], "outline",
                    f"core {width:.2f} x {height:.2f} um, long edges west and east"))

    # SRAM array
    rams = [component for component in design.components.values() if component.master == RAM_MASTER]
    if not rams:
        return results + [(False, "macros", f"no {RAM_MASTER} in the floorplan")]
    macro = macros[RAM_MASTER]
    wrong = []
    ways = {}
    for ram in rams:
        kind = "tag" if "tag" in ram.name else "data" if "data" in ram.name else None
        side = ram_pin_side(macro, ram)
        if kind is None or side != {"tag": "east", "data": "west"}[kind]:
            wrong.append(f"{ram.name} ({ram.orient}, pins {side})")
        match = re.search(r"way[^0-9/.]*([0-9]+)", ram.name)
        if match and kind:
            ways.setdefault(int(match.group(1)), {})[kind] = ram
    results.append((not wrong, "macro_orientation",
                    f"{len(rams)} macros, tag pins east and data pins west" if not wrong
                    else "pins face the wrong way: " + ", ".join(wrong[:4])))

    channels = []
    bad = []
    for way, pair in sorted(ways.items()):
        if set(pair) != {"tag", "data"}:
            bad.append(f"way {way} lacks a macro")
            continue
        tag, data = pair["tag"], pair["data"]
        gap = data.x - (tag.x + macro.width)
        if tag.y != data.y or not CHANNEL_WIDTH[0] <= gap <= CHANNEL_WIDTH[1]:
            bad.append(f"way {way}: channel {gap:.2f} um, rows {tag.y:.2f} and {data.y:.2f}")
        channels.append((tag.x + macro.width, tag.y, data.x, tag.y + macro.height))
    results.append((not bad, "macro_channels",
                    f"{len(ways)} ways face across channels of "
                    f"{CHANNEL_WIDTH[0]:.0f} to {CHANNEL_WIDTH[1]:.0f} um" if not bad else "; ".join(bad[:4])))

    inside = all(core_x0 <= ram.x and ram.x + macro.width <= core_x1 and
                 core_y0 <= ram.y and ram.y + macro.height <= core_y1 for ram in rams)
    west_strip = min(ram.x for ram in rams) - core_x0
    results.append((inside and west_strip >= WEST_STRIP_MIN, "west_strip",
                    f"array inside the core, west strip {west_strip:.1f} um (at least {WEST_STRIP_MIN:.0f})"))

    # Keep-outs: rows clear of a halo around each macro, a blockage over each channel
    crowded = []
    for ram in rams:
        halo = (ram.x - MACRO_HALO + 0.01, ram.y - MACRO_HALO + 0.01,
                ram.x + macro.width + MACRO_HALO - 0.01, ram.y + macro.height + MACRO_HALO - 0.01)
        if any(overlaps(row, halo) for row in design.rows):
            crowded.append(ram.name)
    results.append((not crowded, "macro_halo",
                    f"no row within {MACRO_HALO:.1f} um of a macro" if not crowded
                    else "rows inside the halo of " + ", ".join(crowded[:4])))

    placement = [box for kind, box in design.blockages if kind.startswith("PLACEMENT")]
    open_channels = [channel for channel in channels
                     if not any(box[0] <= channel[0] + 0.01 and channel[2] - 0.01 <= box[2] and
                                box[1] <= channel[1] + 0.01 and channel[3] - 0.01 <= box[3] for box in placement)]
    results.append((channels and not open_channels, "channel_blockages",
                    f"{len(channels)} way channels under placement blockages" if not open_channels
                    else f"{len(open_channels)} channels without a blockage"))
    return results


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def check_pins(design, layers):
    results = []
    direction = dict(layers)
    x0, y0, x1, y1 = design.die
    misplaced = []
    unknown = []
    bad_layer = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in PORT_SIDES if re.search(pattern, pin.name)), None)
        if side is None:
            unknown.append(pin.name)
            continue
        if pin.x is None:
            misplaced.append(f"{pin.name} unplaced")
            continue
        found = {"west": abs(pin.x - x0) < 0.5, "east": abs(pin.x - x1) < 0.5,
                 "south": abs(pin.y - y0) < 0.5, "north": abs(pin.y - y1) < 0.5}
        if not found[side]:
            misplaced.append(f"{pin.name} not on the {side} edge")
        wanted = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
        number = layer_number(pin.layer)
        if number is None or number > layer_number(SIGNAL_LAYERS[1]) or direction.get(pin.layer) != wanted:
            bad_layer.append(f"{pin.name} on {pin.layer}")
    results.append((not unknown, "pin_interfaces", "every port belongs to an interface" if not unknown
                    else "ports of no interface: " + ", ".join(unknown[:6])))
    results.append((not misplaced, "pin_sides", "every pin on the edge of its interface" if not misplaced
                    else "; ".join(misplaced[:6])))
    results.append((not bad_layer, "pin_layers",
                    f"signal pins on layers up to {SIGNAL_LAYERS[1]}, across their edge" if not bad_layer
                    else "; ".join(bad_layer[:6])))

    supplies = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    wrong = sorted({f"{pin.net} on {pin.layer}" for pin in supplies if pin.layer != SUPPLY_LAYERS[1]})
    nets = sorted({pin.net for pin in supplies})
    results.append((nets == ["VDD", "VSS"] and not wrong, "supply_pins",
                    f"{len(supplies)} supply pins of {', '.join(nets)} on {SUPPLY_LAYERS[1]}" if not wrong
                    else "; ".join(wrong)))
    return results


def check_placed(design, macros):
    unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    used = component_area(design, macros)
    utilization = 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    return [(not unplaced, "placed", f"{len(design.components)} instances placed, utilization {utilization:.1f}%"
             if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")]


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def check_chains(chains):
    results = []
    lengths = {index: len(entries) for index, entries in chains.items()}
    results.append((len(chains) == CHAIN_COUNT, "chain_count", f"{len(chains)} chains, {CHAIN_COUNT} wanted"))
    over = {index: length for index, length in lengths.items() if length > CHAIN_LIMIT}
    results.append((not over, "chain_length",
                    f"longest chain {max(lengths.values(), default=0)} flops, limit {CHAIN_LIMIT}" if not over
                    else "; ".join(f"chain {index} holds {length} flops" for index, length in sorted(over.items()))))
    mixed = {index: sorted({clock for _, _, clock in entries}) for index, entries in chains.items()}
    mixed = {index: clocks for index, clocks in mixed.items() if len(clocks) != 1}
    results.append((not mixed, "chain_clocks", "each chain on one clock" if not mixed
                    else "; ".join(f"chain {index} mixes {', '.join(clocks)}" for index, clocks in mixed.items())))
    seen = {}
    for index, entries in chains.items():
        for _, name, _ in entries:
            seen[name] = seen.get(name, 0) + 1
    twice = [name for name, count in seen.items() if count > 1]
    results.append((not twice, "chain_members", f"{len(seen)} flops, each on one chain" if not twice
                    else f"{len(twice)} flops on two chains, such as {twice[0]}"))
    return results


def driver_of(design, macros, net):
    """The (component, pin) that drives a net, or the input port."""
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                return ("PIN", pin)
            continue
        master = macros.get(design.components[component].master)
        if master and master.pins.get(pin, ["INPUT"])[0] == "OUTPUT":
            return (component, pin)
    return None


def net_of(design):
    """{(component, pin): net} for every connection."""
    found = {}
    for net, connections in design.nets.items():
        for connection in connections:
            found[connection] = net
    return found


def clock_port(design, macros, nets, component):
    """Port that clocks a flop, through clock gates and buffers."""
    net = nets.get((component, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        driver = driver_of(design, macros, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = design.components[driver[0]].master
        if master.startswith("ICG"):
            net = nets.get((driver[0], "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = nets.get((driver[0], "A"))
        else:
            return None
    return None


def stage_source(design, macros, nets, net):
    """The output that drives a net, through the buffers and inverter pairs
    that repair adds. An odd number of inverters gives no source."""
    inverted = False
    for _ in range(64):
        driver = driver_of(design, macros, net)
        if driver is None or driver[0] == "PIN":
            return None if inverted else driver
        master = design.components[driver[0]].master
        if master.startswith("INV"):
            inverted = not inverted
        elif not master.startswith("BUF"):
            return None if inverted else driver
        net = nets.get((driver[0], "A"))
    return None


def check_stitching(design, macros, chains, off_chain=None):
    results = []
    nets = net_of(design)
    flops = {name for name, component in design.components.items() if component.master.startswith("SDF")}
    spare = {name for name in flops if off_chain and name.startswith(off_chain)}
    flops -= spare
    listed = {name for entries in chains.values() for _, name, _ in entries}
    kept_off = f", {len(spare)} spare flops off the chains" if spare else ""
    results.append((flops == listed, "chain_coverage",
                    f"all {len(flops)} scan flops on a chain{kept_off}" if flops == listed
                    else f"{len(flops - listed)} scan flops on no chain, {len(listed - flops)} listed flops not in the layout"))

    broken = []
    clocks = []
    for index, entries in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{index}]")
        for _, name, clock in entries:
            if name not in design.components:
                broken.append(f"chain {index}: {name} is not in the layout")
                break
            if stage_source(design, macros, nets, nets.get((name, "SI"))) != previous:
                broken.append(f"chain {index}: {name} SI is not driven by {previous[0]} {previous[1]}")
                break
            found = clock_port(design, macros, nets, name)
            if found != clock:
                clocks.append(f"{name} on {found}, listed on {clock}")
            previous = (name, "QN")
        else:
            if stage_source(design, macros, nets, nets.get(("PIN", f"scan_out[{index}]"))) != previous:
                broken.append(f"chain {index}: scan_out[{index}] is not driven by the last stage")
    results.append((not broken, "chain_stitching",
                    "each chain runs from scan_in through SI and QN to scan_out" if not broken
                    else "; ".join(broken[:4])))
    results.append((not clocks, "chain_clock_trace", "traced clocks match the chain table" if not clocks
                    else "; ".join(clocks[:4])))
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files")
    parser.add_argument("--flow", help="folder of the flow scripts, whose settings are checked")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--chains", help="scan chain table written by the flow")
    parser.add_argument("--off-chain", help="name prefix of the spare flops, which stay off the chains")
    args = parser.parse_args()

    results = []
    macros = read_lef(platform_lefs(args.lef_dir)) if args.lef_dir else {}
    if (args.floorplan or args.placed) and not macros:
        raise CheckError("the DEF checks need --lef-dir")

    if args.flow:
        results += check_settings(args.flow)
    if args.floorplan:
        results += check_floorplan(read_def(args.floorplan), macros)
    placed = read_def(args.placed) if args.placed else None
    if placed:
        layers = routing_layers(os.path.join(args.lef_dir, "asap7_tech_1x_201209.lef"))
        results += check_placed(placed, macros)
        results += check_pins(placed, layers)
    if args.chains:
        chains = read_chains(args.chains)
        results += check_chains(chains)
        if placed:
            results += check_stitching(placed, macros, chains, args.off_chain)
    if not results:
        raise CheckError("nothing to check: give --flow, --floorplan, --placed or --chains")
    return report(results)


if __name__ == "__main__":
    run(main)
