#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_miter.py  Miter of two RTL copies for an induction proof
# ------------------------------------------------------------------------------
"""Usage: power_miter.py GOLD.json GATE.json TOP OUT.json [--const PORT=V ..]
                        [--drop TYPE.PIN ..] [--free PATTERN ..]

Joins two flat designs, as Yosys writes them, into one module for a proof from
power-up. Inputs are shared by name, and clock gates become register enables.
Black boxes leave: their outputs are shared by instance and pin and their
inputs are compared, except the pins that --drop names. Outputs are compared.
Register bits of one name start alike. Those that no --free pattern names are
held as one register, whose next values in the two designs are compared."""

import argparse
import fnmatch
import json
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"}


def binary(value, width=32):
    return format(value, "0{}b".format(width))


class Design:
    def __init__(self, path, top, constants):
        data = json.load(open(path))
        self.modules = data["modules"]
        self.top = self.modules[top]
        self.cells = dict(self.top["cells"])
        self.constant = {}
        for port, value in constants.items():
            for bit in self.top["ports"][port]["bits"]:
                self.constant[bit] = value

    def is_box(self, cell):
        module = self.modules.get(cell["type"])
        return module is not None and module.get("attributes", {}).get("blackbox") not in (None, 0, "0")

    def direction(self, cell, pin):
        return self.modules[cell["type"]]["ports"][pin]["direction"]

    def gates_to_enables(self, dropped):
        gates = {}
        for name, cell in list(self.cells.items()):
            if cell["type"].startswith("ICG"):
                pins = cell["connections"]
                scan = self.constant.get(pins["SE"][0], pins["SE"][0])
                if scan != "0":
                    sys.exit(f"power_miter: the test enable of clock gate {name} is not held at 0")
                gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
                del self.cells[name]

        converted = 0
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS and cell["connections"]["CLK"][0] in gates:
                if cell["type"] not in ENABLED:
                    sys.exit(f"power_miter: register {name} behind a clock gate has an enable of its own")
                clock, enable = gates[cell["connections"]["CLK"][0]]
                cell["type"] = ENABLED[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = binary(1)
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["CLK"] = [clock]
                cell["connections"]["EN"] = [enable]
                converted += 1

        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if any(bit in gates for bit in bits):
                    if self.is_box(cell) and pin in dropped.get(cell["type"], ()):
                        continue
                    sys.exit(f"power_miter: a gated clock reaches {name}.{pin}, which is no register clock")
        return len(gates), converted

    def register_names(self):
        """Public names of each register bit, and the cell and place that hold it."""
        place = {}
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    place[bit] = (name, index)
        names = {bit: [] for bit in place}
        for net, info in self.top["netnames"].items():
            if info.get("hide_name", 0):
                continue
            for index, bit in enumerate(info["bits"]):
                if bit in names:
                    names[bit].append((net, index))
        return place, names


class Miter:
    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.last_bit = 2
        self.shared = {}

    def fresh(self):
        self.last_bit += 1
        return self.last_bit

    def shared_bit(self, key):
        if key not in self.shared:
            self.shared[key] = self.fresh()
        return self.shared[key]

    def add(self, name, cell_type, parameters, directions, connections):
        self.cells[name] = {"hide_name": 0, "type": cell_type, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def equal(self, name, left, right):
        result = self.fresh()
        self.add(name, "$eq", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(left)),
                               "B_WIDTH": binary(len(right)), "Y_WIDTH": binary(1)},
                 {"A": "input", "B": "input", "Y": "output"}, {"A": left, "B": right, "Y": [result]})
        return result

    def check(self, name, kind, condition, enable):
        self.add(name, kind, {}, {"A": "input", "EN": "input"}, {"A": [condition], "EN": [enable]})

    def next_value(self, name, cell, connect):
        """What the register holds after the edge, as a net of the miter."""
        pins = cell["connections"]
        if cell["type"] in ("$dff", "$adff", "$aldff"):
            return [connect(bit) for bit in pins["D"]]
        width = len(pins["Q"])
        result = [self.fresh() for _ in range(width)]
        hold, load = [connect(bit) for bit in pins["Q"]], [connect(bit) for bit in pins["D"]]
        if cell["parameters"].get("EN_POLARITY", binary(1)).lstrip("0") != "1":
            hold, load = load, hold
        self.add(name, "$mux", {"WIDTH": binary(width)}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": hold, "B": load, "S": [connect(pins["EN"][0])], "Y": result})
        return result


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--free", action="append", default=[])
    args = parser.parse_args()

    constants = dict(item.split("=") for item in args.const)
    dropped = {}
    for item in args.drop:
        cell_type, pin = item.rsplit(".", 1)
        dropped.setdefault(cell_type, set()).add(pin)

    designs = [Design(args.gold, args.top, constants), Design(args.gate, args.top, constants)]
    for side, design in zip(("gold", "gate"), designs):
        gates, converted = design.gates_to_enables(dropped)
        print(f"{side}: {gates} clock gates, {converted} registers take their enables")

    # register bits paired by their first public name
    places, keys = [], []
    for design in designs:
        place, names = design.register_names()
        places.append(place)
        keys.append({bit: min(found) for bit, found in names.items() if found})
    by_key = [{key: bit for bit, key in side.items()} for side in keys]
    paired = sorted(set(by_key[0]) & set(by_key[1]))
    free = set()
    for design, side in zip(designs, (0, 1)):
        _, names = design.register_names()
        for bit, found in names.items():
            if any(fnmatch.fnmatchcase(net, pattern) for net, _ in found for pattern in args.free):
                free.add(keys[side].get(bit))
    watched = set()
    for design, side in zip(designs, (0, 1)):
        for bit, (name, _) in places[side].items():
            if design.cells[name]["type"] not in ("$dff", "$dffe") and bit in keys[side]:
                watched.add(keys[side][bit])
    watched -= free
    held = [key for key in paired if key not in free and key not in watched]
    gate_to_gold = {by_key[1][key]: by_key[0][key] for key in held}

    miter = Miter()
    compared = [{}, {}]
    mappings = []

    def make_connect(side, design, mapping):
        def connect(bit):
            bit = design.constant.get(bit, bit)
            if isinstance(bit, str):
                return bit
            if side == 1 and bit in gate_to_gold:
                return mappings[0][gate_to_gold[bit]]
            if bit not in mapping:
                mapping[bit] = miter.fresh()
            return mapping[bit]
        return connect

    connects = []
    for side, (prefix, design) in enumerate(zip(("gold.", "gate."), designs)):
        mapping = {}
        mappings.append(mapping)
        connect = make_connect(side, design, mapping)
        connects.append(connect)

        for port, info in design.top["ports"].items():
            if port in constants:
                continue
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    mapping[bit] = miter.shared_bit((port, index))
                elif info["direction"] == "output":
                    compared[side][(port, index)] = bit
                else:
                    sys.exit(f"power_miter: port {port} is neither input nor output")

        for name, cell in design.cells.items():
            if not design.is_box(cell):
                continue
            for pin, bits in cell["connections"].items():
                if pin in dropped.get(cell["type"], ()):
                    continue
                for index, bit in enumerate(bits):
                    key = (f"{name}.{pin}", index)
                    if design.direction(cell, pin) == "output":
                        if not isinstance(bit, str):
                            mapping[bit] = miter.shared_bit(key)
                    else:
                        compared[side][key] = bit

        for name, cell in design.cells.items():
            if design.is_box(cell):
                continue
            copy = dict(cell)
            copy["connections"] = {pin: [connect(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            if side == 1 and cell["type"] in FLOPS and any(bit in gate_to_gold for bit in cell["connections"]["Q"]):
                if not all(bit in gate_to_gold for bit in cell["connections"]["Q"]):
                    sys.exit(f"power_miter: register {name} is held in part")
                copy["connections"]["Q"] = [miter.fresh() for _ in cell["connections"]["Q"]]
                copy["next"] = True
            miter.cells[prefix + name] = copy

        for name, net in design.top["netnames"].items():
            miter.netnames[prefix + name] = {"hide_name": net.get("hide_name", 0),
                                             "bits": [connect(bit) for bit in net["bits"]]}

        for key, bit in list(compared[side].items()):
            compared[side][key] = connect(bit)

    # held registers: the gate's copy leaves, and its next value is compared
    gold, gate = designs
    next_gold = {}
    for name, cell in list(miter.cells.items()):
        if not cell.pop("next", False):
            continue
        source = gate.cells[name[len("gate."):]]
        del miter.cells[name]
        gate_next = miter.next_value(f"miter.next.{name}", source, connects[1])
        gold_next = []
        for bit in source["connections"]["Q"]:
            gold_cell, index = places[0][gate_to_gold[bit]]
            if gold_cell not in next_gold:
                next_gold[gold_cell] = miter.next_value(f"miter.next.gold.{gold_cell}", gold.cells[gold_cell], connects[0])
            gold_next.append(next_gold[gold_cell][index])
        equal = miter.equal(f"miter.next_equal.{name}", gold_next, gate_next)
        miter.check(f"miter.next_check.{name}", "$assert", equal, "1")

    # compared points
    lone = set(compared[0]) ^ set(compared[1])
    if lone:
        sys.exit(f"power_miter: points of one design alone: {sorted(lone)[:8]}")
    groups = {}
    for key in sorted(compared[0]):
        groups.setdefault(key[0], []).append(key)
    for name, group in groups.items():
        equal = miter.equal(f"miter.point_equal.{name}", [compared[0][k] for k in group], [compared[1][k] for k in group])
        miter.check(f"miter.point.{name}", "$assert", equal, "1")

    # free registers start alike
    initstate = miter.fresh()
    miter.add("miter.initstate", "$initstate", {}, {"Y": "output"}, {"Y": [initstate]})
    watched_pairs = [key for key in paired if key in watched]
    if watched_pairs:
        equal = miter.equal("miter.watched_equal", [mappings[0][by_key[0][key]] for key in watched_pairs],
                            [mappings[1][by_key[1][key]] for key in watched_pairs])
        miter.check("miter.watched", "$assert", equal, "1")
    free_pairs = [key for key in paired if key in free or key in watched]
    if free_pairs:
        equal = miter.equal("miter.start_equal", [mappings[0][by_key[0][key]] for key in free_pairs],
                            [mappings[1][by_key[1][key]] for key in free_pairs])
        miter.check("miter.start", "$assume", equal, initstate)

    alone = [sorted(set(by_key[0]) - set(by_key[1])), sorted(set(by_key[1]) - set(by_key[0]))]
    print(f"{len(groups)} compared points, {len(held)} register bits held as one, "
          f"{len(watched_pairs)} compared, {len(free_pairs) - len(watched_pairs)} free")
    for side, names in zip(("gold", "gate"), alone):
        for key in names:
            print(f"  register bit of the {side} alone: {key[0]}[{key[1]}]")
    unnamed = [sum(1 for bit in places[side] if bit not in keys[side]) for side in (0, 1)]
    if any(unnamed):
        print(f"  register bits without a name: {unnamed[0]} gold, {unnamed[1]} gate")

    ports = {}
    for (name, index), bit in miter.shared.items():
        ports.setdefault(name, {"direction": "input", "bits": []})["bits"].append(bit)
    out = {"creator": "power_miter.py", "modules": {"miter": {"attributes": {"top": binary(1)}, "ports": ports,
                                                        "cells": miter.cells, "netnames": miter.netnames}}}
    json.dump(out, open(args.out, "w"))


if __name__ == "__main__":
    main()
