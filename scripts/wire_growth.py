#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wire_growth.py  Routed wire length of two DEFs compared net by net
# ------------------------------------------------------------------------------
"""Compares the routed wires of a start DEF and an ECO DEF of the same block.

Every net is put in one class: unchanged (the same wires), rerouted with its
pins kept, rerouted with its pins changed, new or removed. The report gives
the length of each routing layer, the length that each class gained, the
rerouted nets against the half-perimeter box of their pins, the worst detours
with the part of their wire beyond that box and whether it passes a macro
column or runs around one of its ends, and the nets of the security state
found by name in the ECO netlist.

Exit code 0 when both DEFs could be judged, 1 with a FAIL line when not.
"""

import argparse
import glob
import os
import re
import sys

# The nets of the state start at these ports and end at the state flops
STATE_PORTS = ("req_data[70]", "req_data[71]")
STATE_FLOP = re.compile(r"security")
REPEATERS = re.compile(r"^(BUF|HB|INV)")

# A pin box grown by less than this is no detour
BOX_MARGIN = 2.0


class JudgeError(Exception):
    """An input that the comparison cannot judge."""


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF pins
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Size, class and pin centres of each macro, in um."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "RECT" and pin not in macro["pins"]:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return macros


def place_point(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Net:
    __slots__ = ("pins", "use", "layers", "wires", "segments")

    def __init__(self):
        self.pins = []
        self.use = "SIGNAL"
        self.layers = {}
        self.wires = []
        self.segments = []


def parse_points(words, index):
    """Points from words[index] on, with the index after them."""
    points = []
    last = (0, 0)
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append(last)
        index = close + 1
    return points, index


def parse_routing(words, net, special):
    """Adds the wires of one ROUTED statement, split at NEW, to the net."""
    elements = [[]]
    for word in words[1:]:
        if word == "NEW":
            elements.append([])
        else:
            elements[-1].append(word)
    for element in elements:
        for index, word in enumerate(element[:-1]):
            if word == "+" and element[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                del element[index:]
                break
        if not element:
            continue
        net.wires.append(" ".join(element))
        layer = element[0]
        position = 1
        while position < len(element) and element[position] != "(":
            position += 1
        points, _ = parse_points(element, position)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            net.layers[layer] = net.layers.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
            net.segments.append((layer, x0, y0, x1, y1))


def read_def(path):
    """Units, die, components, pins and routed nets of a DEF."""
    if not os.path.isfile(path):
        raise JudgeError(f"missing DEF {path}")
    design = {"units": None, "components": {}, "pins": {}, "nets": {}, "special": {}, "sections": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    design["sections"].add(section)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            statement.pop()
            take_statement(design, section, statement)
            statement = []
    if design["units"] is None:
        raise JudgeError(f"{path} has no UNITS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in design["sections"]:
            raise JudgeError(f"{path} has no {needed} section")
    routed = sum(1 for net in design["nets"].values() if net.layers)
    if not routed:
        raise JudgeError(f"{path} holds no routed signal net")
    return design


def take_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                design["components"][name] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        return
    if section == "PINS":
        where = None
        centre = (0, 0)
        for index, word in enumerate(words):
            if word == "LAYER" and centre == (0, 0):
                values = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)][:4]
                centre = ((values[0] + values[2]) // 2, (values[1] + values[3]) // 2)
            elif word in ("PLACED", "FIXED", "COVER") and where is None:
                where = (int(words[index + 2]), int(words[index + 3]))
        if where:
            design["pins"][name] = (where[0] + centre[0], where[1] + centre[1])
        return
    net = Net()
    index = 2
    while index < len(words) and words[index] == "(":
        net.pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    for position in range(index, len(words) - 1):
        if words[position] == "+" and words[position + 1] == "USE":
            net.use = words[position + 2]
    routing = [position for position in range(index, len(words) - 1)
               if words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
    if routing:
        parse_routing(words[routing[0] + 1:], net, section == "SPECIALNETS")
    net.wires = frozenset(net.wires)
    design["special" if section == "SPECIALNETS" else "nets"][name] = net


# ------------------------------------------------------------------------------
# Pin boxes and macro columns
# ------------------------------------------------------------------------------

def pin_points(design, net, macros):
    points = []
    for instance, pin in net.pins:
        if instance == "PIN":
            if pin in design["pins"]:
                points.append(design["pins"][pin])
            continue
        component = design["components"].get(instance)
        if component is None:
            continue
        master, x, y, orient = component
        if master not in macros or pin not in macros[master]["pins"]:
            raise JudgeError(f"no LEF pin {master}/{pin}")
        units = design["units"]
        px, py = place_point(macros[master]["pins"][pin], macros[master]["size"], orient)
        points.append((x + round(px * units), y + round(py * units)))
    return points


def half_perimeter(points):
    if len(points) < 2:
        return 0, None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys), (min(xs), min(ys), max(xs), max(ys))


def macro_columns(design, macros):
    """Macro boxes merged into columns where they abut or overlap in x."""
    boxes = []
    units = design["units"]
    for master, x, y, orient in design["components"].values():
        if macros.get(master, {}).get("class") == "BLOCK":
            width, height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append([x, y, x + round(width * units), y + round(height * units)])
    boxes.sort()
    columns = []
    for box in boxes:
        if columns and box[0] < columns[-1][2] - 1:
            column = columns[-1]
            column[1], column[2], column[3] = min(column[1], box[1]), max(column[2], box[2]), max(column[3], box[3])
        else:
            columns.append(list(box))
    return [tuple(column) for column in columns]


def outside_length(geometry, box):
    """Wire length beyond a pin box grown by BOX_MARGIN."""
    return sum(segment_outside(wire, box) for wire in geometry)


def segment_outside(wire, box):
    _, x0, y0, x1, y1 = wire
    if y0 == y1:
        low, high, fixed, span, across = min(x0, x1), max(x0, x1), y0, (box[0], box[2]), (box[1], box[3])
    else:
        low, high, fixed, span, across = min(y0, y1), max(y0, y1), x0, (box[1], box[3]), (box[0], box[2])
    if not across[0] <= fixed <= across[1]:
        return high - low
    return max(0, span[0] - low) + max(0, high - span[1]) - max(0, span[0] - high) - max(0, low - span[1])


def column_passage(geometry, pin_box, columns):
    """How a net's wire meets the macro columns: over, around an end, or not."""
    over = around = 0
    for column in columns:
        x0, y0, x1, y1 = column
        for layer, ax, ay, bx, by in geometry:
            if ay == by and min(ax, bx) < x1 and max(ax, bx) > x0:
                if y0 <= ay <= y1:
                    over += min(max(ax, bx), x1) - max(min(ax, bx), x0)
                elif (ay < y0 and pin_box[1] >= y0 - 1) or (ay > y1 and pin_box[3] <= y1 + 1):
                    around += min(max(ax, bx), x1) - max(min(ax, bx), x0)
    return over, around


# ------------------------------------------------------------------------------
# State nets from the netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def state_nets(path):
    """Port nets of the state, their repeaters, and the nets of the state flops."""
    if not os.path.isfile(path):
        raise JudgeError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    readers = {}
    flops = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = match.group(1), unescape(match.group(2).strip())
        pins = {pin: unescape(net.strip()) for pin, net in CONNECTION.findall(match.group(3))}
        for pin, net in pins.items():
            readers.setdefault(net, []).append((master, name, pin, pins))
        if STATE_FLOP.search(name):
            flops.append(pins)
    if not flops:
        raise JudgeError(f"{path} holds no state flop")

    found = set()
    waiting = list(STATE_PORTS)
    for pins in flops:
        waiting.extend(net for pin, net in pins.items() if pin in ("D", "QN"))
    while waiting:
        net = waiting.pop()
        if net in found:
            continue
        found.add(net)
        for master, name, pin, pins in readers.get(net, []):
            if REPEATERS.match(master) and pin == "A":
                waiting.extend(value for key, value in pins.items() if key == "Y")
    return found


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="routed DEF of the start database")
    parser.add_argument("after", help="routed DEF of the ECO database")
    parser.add_argument("--netlist", help="ECO netlist, for the nets of the security state")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--worst", type=int, default=20, help="detours listed")
    parser.add_argument("--nets", help="table of every rerouted net, written here")
    args = parser.parse_args()

    try:
        return compare(args)
    except (JudgeError, OSError) as error:
        print(f"FAIL wire_growth: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL wire_growth: a DEF or netlist statement could not be read ({error!r})")
        return 1


def compare(args):
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        raise JudgeError(f"no LEF under {args.lef_dir}")
    macros = read_lef(lefs)
    before = read_def(args.before)
    after = read_def(args.after)
    if before["units"] != after["units"]:
        raise JudgeError("the DEFs have different units")
    units = after["units"]

    def um(value):
        return value / units

    # Layers
    layers = sorted({layer for design in (before, after) for net in design["nets"].values() for layer in net.layers},
                    key=lambda name: (len(name), name))
    print("Routed length by layer, signal and clock nets (um)")
    print(f"{'layer':<8}{'before':>12}{'after':>12}{'gain':>12}{'gain %':>9}")
    totals = [0, 0]
    for layer in layers:
        values = [sum(net.layers.get(layer, 0) for net in design["nets"].values()) for design in (before, after)]
        totals = [totals[0] + values[0], totals[1] + values[1]]
        print(f"{layer:<8}{um(values[0]):12.1f}{um(values[1]):12.1f}{um(values[1] - values[0]):12.1f}"
              f"{100.0 * (values[1] - values[0]) / max(values[0], 1):9.1f}")
    print(f"{'total':<8}{um(totals[0]):12.1f}{um(totals[1]):12.1f}{um(totals[1] - totals[0]):12.1f}"
          f"{100.0 * (totals[1] - totals[0]) / max(totals[0], 1):9.1f}")
    special = [sum(sum(net.layers.values()) for net in design["special"].values()) for design in (before, after)]
    same_special = all(before["special"].get(name) and before["special"][name].wires == net.wires
                       for name, net in after["special"].items()) and len(before["special"]) == len(after["special"])
    print(f"Special nets: {um(special[0]):.1f} um before, {um(special[1]):.1f} um after, "
          f"{'same wires' if same_special else 'wires changed'}")
    print()

    # Classes
    columns = macro_columns(after, macros)
    classes = {name: [0, 0, 0, 0, 0] for name in ("unchanged", "rerouted, same pins", "rerouted, pins changed",
                                                    "new", "removed")}
    rerouted = []
    for name, net in after["nets"].items():
        length = sum(net.layers.values())
        new_points = pin_points(after, net, macros)
        new_hpwl, pin_box = half_perimeter(new_points)
        old = before["nets"].get(name)
        old_length = old_hpwl = 0
        if old is None:
            kind = "new"
        else:
            old_length = sum(old.layers.values())
            old_points = pin_points(before, old, macros)
            old_hpwl, _ = half_perimeter(old_points)
            if old.wires == net.wires:
                kind = "unchanged"
            else:
                same = sorted(old_points) == sorted(new_points) and sorted(old.pins) == sorted(net.pins)
                kind = "rerouted, same pins" if same else "rerouted, pins changed"
                geometry = net.segments
                outside = over = around = 0
                if pin_box:
                    grown = (pin_box[0] - BOX_MARGIN * units, pin_box[1] - BOX_MARGIN * units,
                             pin_box[2] + BOX_MARGIN * units, pin_box[3] + BOX_MARGIN * units)
                    outside = outside_length(geometry, grown)
                    over, around = column_passage(geometry, pin_box, columns)
                rerouted.append((name, kind, net.use, len(net.pins), old_hpwl, old_length, new_hpwl, length,
                                 outside, over, around))
        entry = classes[kind]
        entry[0] += 1
        entry[1] += old_length
        entry[2] += length
        entry[3] += old_hpwl
        entry[4] += new_hpwl
    for name, net in before["nets"].items():
        if name not in after["nets"]:
            entry = classes["removed"]
            entry[0] += 1
            entry[1] += sum(net.layers.values())
            entry[3] += half_perimeter(pin_points(before, net, macros))[0]

    print("Nets by class, routed length and half perimeter of the pins (um)")
    print(f"{'class':<24}{'nets':>7}{'wire before':>13}{'wire after':>12}{'wire gain':>11}"
          f"{'HPWL before':>13}{'HPWL after':>12}{'HPWL gain':>11}")
    for name, (count, old_length, length, old_hpwl, new_hpwl) in classes.items():
        print(f"{name:<24}{count:7d}{um(old_length):13.1f}{um(length):12.1f}{um(length - old_length):11.1f}"
              f"{um(old_hpwl):13.1f}{um(new_hpwl):12.1f}{um(new_hpwl - old_hpwl):11.1f}")
    sums = [sum(entry[index] for entry in classes.values()) for index in range(5)]
    gain = sums[2] - sums[1]
    print(f"{'all':<24}{sums[0]:7d}{um(sums[1]):13.1f}{um(sums[2]):12.1f}{um(gain):11.1f}"
          f"{um(sums[3]):13.1f}{um(sums[4]):12.1f}{um(sums[4] - sums[3]):11.1f}")
    print(f"Wire over half perimeter: {sums[1] / max(1, sums[3]):.3f} before, {sums[2] / max(1, sums[4]):.3f} after")
    print()

    # Rerouted nets against their pin boxes
    print("Rerouted nets against the half perimeter of their pins (um)")
    print(f"{'class':<26}{'nets':>7}{'HPWL before':>13}{'wire before':>13}{'HPWL after':>12}{'wire after':>12}"
          f"{'beyond box':>12}")
    for kind in ("rerouted, same pins", "rerouted, pins changed"):
        rows = [row for row in rerouted if row[1] == kind]
        print(f"{kind:<26}{len(rows):7d}{um(sum(row[4] for row in rows)):13.1f}{um(sum(row[5] for row in rows)):13.1f}"
              f"{um(sum(row[6] for row in rows)):12.1f}{um(sum(row[7] for row in rows)):12.1f}"
              f"{um(sum(row[8] for row in rows)):12.1f}")
    growth = sorted(rerouted, key=lambda row: (row[7] - row[5]) - (row[6] - row[4]), reverse=True)
    detoured = [row for row in growth if (row[7] - row[5]) - (row[6] - row[4]) > 10 * units]
    print(f"Rerouted nets whose wire grew by over 10 um more than their pin box: {len(detoured)}, "
          f"{um(sum((row[7] - row[5]) - (row[6] - row[4]) for row in detoured)):.1f} um in all")
    print()

    # Worst detours
    print(f"Worst {args.worst} detours (um); over and around are wire over a macro column and past its end")
    print(f"{'net':<44}{'class':<12}{'pins':>5}{'HPWL':>8}{'wire':>8}{'HPWL':>8}{'wire':>8}{'beyond':>8}"
          f"{'over':>7}{'around':>8}")
    print(f"{'':<44}{'':<12}{'':>5}{'before':>8}{'':>8}{'after':>8}{'':>8}{'box':>8}")
    for row in growth[:args.worst]:
        name, kind, _use, pins, old_hpwl, old_length, new_hpwl, length, outside, over, around = row
        short = "same pins" if kind.endswith("same pins") else "pins chgd"
        print(f"{name[:43]:<44}{short:<12}{pins:5d}{um(old_hpwl):8.1f}{um(old_length):8.1f}{um(new_hpwl):8.1f}"
              f"{um(length):8.1f}{um(outside):8.1f}{um(over):7.1f}{um(around):8.1f}")
    worst = growth[:max(args.worst, 100)]
    around_share = sum(row[10] for row in worst) / max(1, sum(row[7] - row[5] for row in worst))
    print(f"Of the 100 worst, {sum(1 for row in worst if row[10] > 0)} run past an end of a macro column "
          f"({um(sum(row[10] for row in worst)):.1f} um there), "
          f"{sum(1 for row in worst if row[9] > 0)} cross over one ({um(sum(row[9] for row in worst)):.1f} um); "
          f"wire past the ends is {100 * around_share:.0f}% of their growth")
    print("Macro columns (um): " + ", ".join(f"x {um(c[0]):.1f}-{um(c[2]):.1f} y {um(c[1]):.1f}-{um(c[3]):.1f}"
                                           for c in columns))
    print()

    if args.nets:
        with open(args.nets, "w") as table:
            table.write("net\tclass\tpins\thpwl_before\twire_before\thpwl_after\twire_after\tbeyond_box\tover\taround\n")
            for row in growth:
                table.write("\t".join([row[0], row[1], str(row[3])] + [f"{um(value):.3f}" for value in row[4:]]) + "\n")

    # Security state
    if args.netlist:
        names = state_nets(args.netlist)
        print(f"Nets of the security state ({len(names)} found in {os.path.basename(args.netlist)})")
        print(f"{'class':<26}{'nets':>8}{'before um':>12}{'after um':>12}{'HPWL after':>12}")
        by_kind = {}
        for row in rerouted:
            if row[0] in names:
                entry = by_kind.setdefault(row[1], [0, 0, 0, 0])
                entry[0] += 1
                entry[1] += row[5]
                entry[2] += row[7]
                entry[3] += row[6]
        for name in names:
            net = after["nets"].get(name)
            if net is not None and name not in before["nets"]:
                entry = by_kind.setdefault("new", [0, 0, 0, 0])
                entry[0] += 1
                entry[2] += sum(net.layers.values())
                entry[3] += half_perimeter(pin_points(after, net, macros))[0]
            elif net is not None and before["nets"][name].wires == net.wires:
                entry = by_kind.setdefault("unchanged", [0, 0, 0, 0])
                entry[0] += 1
                entry[1] += sum(net.layers.values())
                entry[2] += sum(net.layers.values())
        missing = sorted(name for name in names if name not in after["nets"])
        for kind, (count, old_length, length, hpwl) in sorted(by_kind.items()):
            print(f"{kind:<26}{count:8d}{um(old_length):12.1f}{um(length):12.1f}{um(hpwl):12.1f}")
        state_gain = sum(entry[2] - entry[1] for entry in by_kind.values())
        print(f"The state nets gained {um(state_gain):.1f} um, {100 * state_gain / max(1, gain):.1f}% of the growth")
        if missing:
            print(f"{len(missing)} names of the netlist have no DEF net, such as {missing[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
