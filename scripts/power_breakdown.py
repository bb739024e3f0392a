# ------------------------------------------------------------------------------
# power_breakdown.py  Workload power, hold buffers and clock gates by class
# ------------------------------------------------------------------------------
"""Reads a sign-off run folder and prints the breakdown tables of a run record.

Usage: power_breakdown.py --run DIR --lef-dir DIR [--stage NAME=DEF ...]
                          [--timing KEY=TSV ...] [--cells TSV] [--margin PS]

The run folder is that of a whole sign-off run (report.json, power/,
activity/ and layout/). Each --stage names the DEF of a flow stage, in flow
order, and a hold buffer is counted to the first stage whose DEF holds it.
Each --timing names a table of scripts/recovery_timing.tcl (one mode and
corner), and --cells its cell table at SS.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import CheckError, platform_lefs, read_def, read_lef  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTER = ("DFF", "SDF", "DHL", "DLL", "ASYNC")


def master_kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(PHYSICAL):
        return "physical"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(REGISTER):
        return "register"
    if base.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


def family(master):
    """Function and threshold of a cell: AND2x4_ASAP7_75t_R -> (AND2, R)."""
    match = re.match(r"([A-Za-z0-9]+?)x(p?\d+)f?_ASAP7_75t_(\w+)$", master)
    return (match.group(1), match.group(3)) if match else None


def register_group(name):
    """Register name without its bit, index values shown as N."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[N]", name)


def read_activity(path):
    """Toggle rate (per second) and duty of each pin, keyed inst/pin or port."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                if "." in name and not name.endswith("]"):
                    head, _, pin = name.rpartition(".")
                    name = f"{head}/{pin}"
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def stage_names(path):
    names = set()
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS")
    for found in re.finditer(r"^\s*- (hold\d+) ", match.group(1), re.M):
        names.add(found.group(1))
    return names


def mw(watts):
    return f"{watts * 1e3:.2f}"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}                    # net -> (component or PIN, pin)
        self.sinks = defaultdict(list)      # net -> [(component or PIN, pin)]
        self.net_of = {}                    # (component, pin) -> net
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    direction = design.pins[pin].direction if pin in design.pins else ""
                    if direction == "OUTPUT":
                        self.sinks[net].append((component, pin))
                    else:
                        self.driver[net] = (component, pin)
                    continue
                master = macros.get(design.components[component].master)
                if master is None:
                    raise CheckError(f"no LEF for {design.components[component].master}")
                direction = master.pins.get(pin, ["INPUT"])[0]
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.sinks[net].append((component, pin))

    def master(self, component):
        return self.design.components[component].master

    def is_macro(self, component):
        return self.macros[self.master(component)].kind.startswith("BLOCK")


def output_net(netlist, component, pin):
    return netlist.net_of.get((component, pin))


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def clock_network(netlist):
    """Cells of the clock trees and the gate in front of each clocked cell."""
    network = set()
    gate_of = {}                            # register or macro -> (root port, gate or None)
    others = set()
    start = [(net, port, None) for net, (component, port) in netlist.driver.items()
             if component == "PIN" and port in ("clk", "ring_clk")]
    seen = set()
    while start:
        net, root, gate = start.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in netlist.sinks.get(net, []):
            if component == "PIN":
                continue
            kind = master_kind(netlist.master(component))
            if netlist.is_macro(component) or kind == "register":
                gate_of[component] = (root, gate)
            elif kind == "gate" and pin == "CLK":
                network.add(component)
                next_net = output_net(netlist, component, "GCLK")
                if next_net:
                    start.append((next_net, root, component))
            elif kind == "buffer":
                network.add(component)
                next_net = output_net(netlist, component, "Y")
                if next_net:
                    start.append((next_net, root, gate))
            else:
                others.add(component)
    return network, gate_of, others


# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

def hold_groups(netlist):
    """Hold buffers joined where one drives another, with their class."""
    holds = {name for name in netlist.design.components if HOLD_NAME.match(name)}
    parent = {name: name for name in holds}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in holds:
        net = output_net(netlist, name, "Y")
        for component, _pin in netlist.sinks.get(net, []):
            if component in holds:
                parent[find(component)] = find(name)
    members = defaultdict(list)
    for name in holds:
        members[find(name)].append(name)

    groups = []
    for names in members.values():
        sinks = []
        for name in names:
            net = output_net(netlist, name, "Y")
            sinks += [sink for sink in netlist.sinks.get(net, []) if sink[0] not in holds]
        heads = [name for name in names
                 if netlist.driver.get(output_net(netlist, name, "A"), ("PIN", ""))[0] not in holds]
        source_is_port = False
        for head in heads:
            net = output_net(netlist, head, "A")
            for _step in range(8):
                component, _pin = netlist.driver.get(net, ("PIN", ""))
                if component == "PIN":
                    source_is_port = True
                    break
                if master_kind(netlist.master(component)) != "buffer":
                    break
                net = output_net(netlist, component, "A")
        if any(component != "PIN" and netlist.is_macro(component) for component, _pin in sinks):
            kind = "macro inputs"
        elif source_is_port:
            kind = "port inputs"
        elif any(component == "PIN" for component, _pin in sinks):
            kind = "port outputs"
        elif sinks and all(pin == "SI" for _component, pin in sinks):
            kind = "scan links"
        else:
            kind = "register paths"
        groups.append((kind, sorted(names), sinks))
    return groups


def removable(names, timing, margin):
    """Buffers of a group that could go with every slack kept above margin.

    Every buffer is taken to lie on every path of its group, which
    underestimates what a repair on the routed wires could take out.
    """
    budgets = {}
    for key, rows in timing.items():
        slacks = [rows[name][1] for name in names if name in rows]
        if len(slacks) != len(names):
            raise CheckError(f"timing table {key} lacks buffers of a group")
        budgets[key] = min(slacks) - margin
    order = sorted(names, key=lambda name: max(rows[name][0] for rows in timing.values()))
    taken = []
    used = {key: 0.0 for key in timing}
    for name in order:
        if all(used[key] + timing[key][name][0] <= budgets[key] for key in timing):
            for key in timing:
                used[key] += timing[key][name][0]
            taken.append(name)
    return taken


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stage", action="append", default=[])
    parser.add_argument("--timing", action="append", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--size-slack", type=float, default=100.0)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    for path in (report_path, os.path.join(args.run, "power", "instances.tsv"),
                 os.path.join(args.run, "activity", "activity.tcl"),
                 os.path.join(args.run, "layout", "final.def")):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "macro_power_mw", "workload_ns", "internal_power_mw",
                "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            raise CheckError(f"{report_path} has no figure {key}")

    lef_dir = args.lef_dir
    macros = read_lef(platform_lefs(lef_dir))
    design = read_def(os.path.join(args.run, "layout", "final.def"))
    netlist = Netlist(design, macros)
    power = {row["instance"]: row for row in read_table(os.path.join(args.run, "power", "instances.tsv"))}
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))

    clock_rate = activity["clk"][0]
    cycles = figures["workload_ns"] * 1e-9 * clock_rate / 2
    print(f"Workload window {figures['workload_ns']:.1f} ns, clk toggle rate {clock_rate:.5g}/s, "
          f"{cycles:.0f} clk cycles")

    network, gate_of, others = clock_network(netlist)
    missing = [name for name in design.components if name not in power]
    if missing:
        raise CheckError(f"{len(missing)} placed cells have no power row, first {missing[0]}")

    # --------------------------------------------------------------------------
    # Power by group and kind
    # --------------------------------------------------------------------------
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    holds = {name for name in design.components if HOLD_NAME.match(name)}
    for name, row in power.items():
        master = row["cell"]
        if name in design.components and netlist.is_macro(name):
            group = "macros, own view"
        elif name in network:
            group = "clock network"
        elif master_kind(master) == "register":
            group = "flip-flops"
        elif master_kind(master) == "physical":
            group = "taps, fill and decaps"
        elif name in holds:
            group = "hold buffers"
        else:
            group = "other logic"
        values = groups[group]
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w")):
            values[index] += float(row[key])
        values[3] += 1
    own_macro = sum(groups["macros, own view"][:3])
    macro_count = groups["macros, own view"][3]
    added = figures["macro_power_mw"] * 1e-3 - own_macro
    order = ["macros, own view", "clock network", "flip-flops", "hold buffers", "other logic",
             "taps, fill and decaps"]
    rows = []
    total = [0.0, 0.0, 0.0]
    for group in order:
        values = groups[group]
        rows.append([group, values[3], mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values[:3]))])
        total = [total[index] + values[index] for index in range(3)]
    cells = [sum(groups[group][index] for group in order[1:]) for index in range(3)]
    rows.append(["standard cells", sum(groups[group][3] for group in order[1:-1]),
                 mw(cells[0]), mw(cells[1]), mw(cells[2]), mw(sum(cells))])
    rows.append([f"macros, added for IR drop", macro_count, "", "", "", mw(added)])
    rows.append(["workload power", "", mw(total[0]), mw(total[1]), mw(total[2]), mw(sum(total) + added)])
    print()
    print("Power by group and kind, mW")
    print(table(rows, ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"]))
    print(f"report.json: power {figures['power_mw']:.2f} mW, macros {figures['macro_power_mw']:.2f} mW, "
          f"internal {figures['internal_power_mw']:.2f}, switching {figures['switching_power_mw']:.2f}, "
          f"leakage {figures['leakage_power_mw']:.2f}, clock {figures.get('clock_power_mw', 0):.2f}, "
          f"sequential {figures.get('sequential_power_mw', 0):.2f}, "
          f"combinational {figures.get('combinational_power_mw', 0):.2f}")
    if abs(sum(total) + added - figures["power_mw"] * 1e-3) > 1e-5:
        raise CheckError("the groups do not add up to the reported power")
    print(f"each macro: own {own_macro / macro_count * 1e3:.3f} mW, added {added / macro_count * 1e3:.3f} mW; "
          f"view energy per clock edge at this rate {groups['macros, own view'][0] / macro_count / clock_rate * 1e12:.3f} pJ")
    if others:
        print(f"cells on clock nets that are no buffer or gate: {len(others)}")

    # --------------------------------------------------------------------------
    # Hold buffers
    # --------------------------------------------------------------------------
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        stages.append((name, stage_names(path)))
    timing = {}
    for item in args.timing:
        key, _, path = item.partition("=")
        timing[key] = {row["instance"]: (float(row["delay_ps"]), float(row["slack_ps"])) for row in read_table(path)}

    classes = defaultdict(lambda: {"buffers": 0, "groups": 0, "area": 0.0, "power": 0.0, "stages": defaultdict(int),
                                   "removable": 0, "removable_area": 0.0, "removable_power": 0.0,
                                   "slack": {key: None for key in timing}, "worst": {key: "" for key in timing}})
    for kind, names, _sinks in hold_groups(netlist):
        entry = classes[kind]
        entry["groups"] += 1
        entry["buffers"] += len(names)
        for name in names:
            entry["area"] += macros[netlist.master(name)].area
            entry["power"] += float(power[name]["total_w"])
            stage = next((stage for stage, found in stages if name in found), "later" if stages else "-")
            entry["stages"][stage] += 1
        for key in timing:
            worst = min(names, key=lambda name: timing[key][name][1])
            if entry["slack"][key] is None or timing[key][worst][1] < entry["slack"][key]:
                entry["slack"][key] = timing[key][worst][1]
                entry["worst"][key] = worst
        if timing:
            for name in removable(names, timing, args.margin):
                entry["removable"] += 1
                entry["removable_area"] += macros[netlist.master(name)].area
                entry["removable_power"] += float(power[name]["total_w"])

    print()
    print("Hold buffers by class (area in um2, power in uW at the workload)")
    rows = []
    keys = list(timing)
    for kind in ("macro inputs", "port inputs", "port outputs", "register paths", "scan links"):
        if kind not in classes:
            continue
        entry = classes[kind]
        rows.append([kind, entry["buffers"], entry["groups"], f"{entry['area']:.1f}", f"{entry['power'] * 1e6:.1f}",
                     ", ".join(f"{stage} {entry['stages'][stage]}" for stage in [name for name, _ in stages] + ["later", "-"]
                               if entry["stages"].get(stage))]
                    + [f"{entry['slack'][key]:.1f}" for key in keys]
                    + ([entry["removable"], f"{entry['removable_area']:.1f}", f"{entry['removable_power'] * 1e6:.1f}"]
                       if timing else []))
    header = ["Class", "Buffers", "Paths", "Area", "Power", "Stage"] + [f"Worst {key}" for key in keys] \
        + (["Could go", "Area", "Power"] if timing else [])
    print(table(rows, header))
    for kind, entry in sorted(classes.items()):
        if keys:
            print(f"worst buffer of {kind}: " + ", ".join(f"{key} {entry['worst'][key]}" for key in keys))
    everything = sum(entry["buffers"] for entry in classes.values())
    print(f"{everything} hold buffers, {sum(entry['area'] for entry in classes.values()):.1f} um2, "
          f"{sum(entry['power'] for entry in classes.values()) * 1e3:.3f} mW; removal keeps {args.margin:.0f} ps "
          f"in {', '.join(keys) or 'no session'}")
    if timing:
        print(f"could go: {sum(entry['removable'] for entry in classes.values())} buffers, "
              f"{sum(entry['removable_area'] for entry in classes.values()):.1f} um2, "
              f"{sum(entry['removable_power'] for entry in classes.values()) * 1e3:.3f} mW")

    # --------------------------------------------------------------------------
    # Clock gates and macros
    # --------------------------------------------------------------------------
    behind = defaultdict(list)
    for component, (root, gate) in gate_of.items():
        behind[gate].append(component)
    gates = sorted(name for name in behind if name)
    gate_rows = defaultdict(lambda: [0, 0, [], set()])
    for gate in gates:
        pattern = re.sub(r"\[\d+\]", "[N]", gate)
        enable = activity.get(f"{gate}/ENA")
        if enable is None:
            raise CheckError(f"no activity for {gate}/ENA")
        registers = [name for name in behind[gate] if not netlist.is_macro(name)]
        row = gate_rows[pattern]
        row[0] += 1
        row[1] += len(registers)
        row[2].append(enable[1])
        row[3].update(register_group(name) for name in registers)
    print()
    print("Clock gates by kind, with the duty of their enables in the workload")
    rows = []
    for pattern, (count, registers, duties, names) in sorted(gate_rows.items()):
        patterns = sorted({re.sub(r"\[\d+\]", "[N]", name) for name in names})
        rows.append([pattern, count, registers, f"{min(duties):.3f}", f"{sum(duties) / len(duties):.3f}",
                     f"{max(duties):.3f}", "; ".join(patterns[:4]) + (f"; {len(patterns) - 4} more" if len(patterns) > 4 else "")])
    print(table(rows, ["Gate", "Gates", "Flops", "Duty min", "Mean", "Max", "Register groups"]))

    ungated = [name for name in behind[None] if not netlist.is_macro(name)]
    by_group = defaultdict(lambda: [0, 0.0, 0.0])
    for name in ungated:
        group = re.sub(r"\[\d+\]", "[N]", register_group(name))
        entry = by_group[group]
        entry[0] += 1
        entry[1] += float(power[name]["internal_w"])
        toggles = activity.get(f"{name}/QN", (0.0, 0.0))[0]
        entry[2] = max(entry[2], 2 * toggles / clock_rate)
    gated = sum(len([name for name in behind[gate] if not netlist.is_macro(name)]) for gate in gates)
    print()
    print(f"Flip-flops: {gated} behind a gate, {len(ungated)} clocked on every edge")
    rows = []
    saving = 0.0
    for group, (count, internal, changes) in sorted(by_group.items(), key=lambda item: -item[1][1]):
        share = internal * max(0.0, 1.0 - changes)
        saving += share
        rows.append([group, count, f"{internal * 1e6:.1f}", f"{changes:.3f}", f"{share * 1e6:.1f}"])
    print(table(rows[:25], ["Register group, no gate", "Flops", "Internal uW", "Changes per cycle",
                            "At most saved uW"]))
    print(f"{len(rows)} groups; all ungated flops: internal {sum(entry[1] for entry in by_group.values()) * 1e3:.3f} mW, "
          f"at most {saving * 1e3:.3f} mW saved by gates that open only on cycles that change a bit")

    print()
    print("Macros: clock and enable in the workload")
    rows = []
    stop_saving = 0.0
    for name in sorted(name for name in design.components if netlist.is_macro(name)):
        enable = activity.get(f"{name}/ce_in")
        write = activity.get(f"{name}/we_in")
        clock = activity.get(f"{name}/clk")
        if enable is None or write is None or clock is None:
            raise CheckError(f"no activity for the pins of {name}")
        root, gate = gate_of.get(name, ("-", None))
        internal = float(power[name]["internal_w"])
        idle = internal * (1 - enable[1])
        stop_saving += idle
        rows.append([name, gate or f"none ({root})", f"{enable[1]:.3f}", f"{enable[1] * cycles:.0f}",
                     f"{write[1] * cycles:.0f}", f"{internal * 1e3:.3f}", f"{idle * 1e3:.3f}"])
    print(table(rows, ["Macro", "Clock gate", "Enable duty", "Enabled cycles", "Write cycles",
                       "Internal mW", "Idle edges mW"]))
    print(f"macro clocks stopped on cycles without enable: {stop_saving * 1e3:.2f} mW")

    # --------------------------------------------------------------------------
    # Threshold and size
    # --------------------------------------------------------------------------
    leakage = defaultdict(float)
    count = defaultdict(int)
    for name, row in power.items():
        found = family(row["cell"])
        if found and not netlist.is_macro(name):
            leakage[found[1]] += float(row["leakage_w"])
            count[found[1]] += 1
    print()
    print("Standard-cell leakage at TT by threshold: " + ", ".join(
        f"{vt} {count[vt]} cells {leakage[vt] * 1e6:.1f} uW" for vt in sorted(leakage)))
    if args.cells:
        smallest = {}
        for master, macro in macros.items():
            found = family(master)
            if found and macro.area > 0:
                if found not in smallest or macro.area < smallest[found]:
                    smallest[found] = macro.area
        area_saved = 0.0
        power_saved = 0.0
        resized = 0
        for row in read_table(args.cells):
            name = row["instance"]
            if name in network or name in holds or name not in design.components:
                continue
            found = family(row["cell"])
            if not found or master_kind(row["cell"]) == "physical":
                continue
            if float(row["setup_ps"]) < args.size_slack:
                continue
            area = macros[row["cell"]].area
            if smallest[found] < area:
                resized += 1
                area_saved += area - smallest[found]
                cell_power = float(power[name]["internal_w"]) + float(power[name]["switching_w"])
                power_saved += cell_power * (1 - smallest[found] / area)
        print(f"cells above the smallest drive with at least {args.size_slack:.0f} ps of setup slack at SS: "
              f"{resized}, {area_saved:.1f} um2 over the smallest, about {power_saved * 1e3:.3f} mW "
              f"(internal and switching power scaled by area)")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
