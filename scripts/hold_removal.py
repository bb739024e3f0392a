# ------------------------------------------------------------------------------
# hold_removal.py  Hold buffers that the routed layout can do without
# ------------------------------------------------------------------------------
"""Chooses the hold buffers that can be taken out of a routed layout.

Usage: hold_removal.py --def DEF --lef-dir DIR --timing MODE_CORNER=TSV ...
                       [--margin PS] -o LIST

The DEF is the layout of a sign-off slack run, and each --timing names the
table that scripts/recovery_timing.tcl wrote from one of its sessions, so that
every delay and slack is sign-off's own. A buffer taken out shortens every
path through it by its delay at each corner, and the shortening adds up along
a path through logic. A buffer goes only if, with it and the buffers chosen
before it taken out, the worst path through every hold buffer keeps at least
the margin of hold slack in every session. Buffers are tried in order of their
delay at the fast corner, so that the most can go.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import CheckError, platform_lefs, read_def, read_lef, run  # noqa: E402
from power_breakdown import HOLD_NAME, Netlist, master_kind, read_table  # noqa: E402

SESSION = re.compile(r"(func|shift)_(SS|FF)$")


# ------------------------------------------------------------------------------
# Shortening of paths through logic
# ------------------------------------------------------------------------------

class Shortening:
    """Most delay taken out on any path from a register or port to each net,
    corner by corner, through cells without state."""

    def __init__(self, netlist, corners, delays):
        self.corners = corners
        self.delays = delays                # corner -> buffer -> ps
        self.inputs = defaultdict(list)     # cell -> input nets
        self.outputs = defaultdict(list)    # cell -> output nets
        self.loads = defaultdict(list)      # net -> cells it enters
        for net, (component, _pin) in netlist.driver.items():
            if component != "PIN" and master_kind(netlist.master(component)) in ("logic", "buffer"):
                self.outputs[component].append(net)
        for net, sinks in netlist.sinks.items():
            for component, _pin in sinks:
                if component in self.outputs:
                    self.inputs[component].append(net)
                    self.loads[net].append(component)
        self.taken = set()
        self.value = {corner: defaultdict(float) for corner in corners}

    def take(self, buffer, output_net):
        """Takes the buffer out and returns the nets whose value grew, with
        their old values, so that the step can be undone."""
        self.taken.add(buffer)
        changed = []
        for corner in self.corners:
            value = self.value[corner]
            work = [buffer]
            steps = 0
            while work:
                cell = work.pop()
                steps += 1
                if steps > 1000000:
                    raise CheckError(f"the logic after {buffer} does not end in registers")
                reach = max((value[net] for net in self.inputs[cell]), default=0.0)
                if cell in self.taken:
                    reach += self.delays[corner][cell]
                for net in self.outputs[cell]:
                    if reach > value[net] + 1e-9:
                        changed.append((corner, net, value[net]))
                        value[net] = reach
                        work.extend(self.loads[net])
        return changed

    def undo(self, buffer, changed):
        self.taken.discard(buffer)
        for corner, net, old in reversed(changed):
            self.value[corner][net] = old


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--timing", action="append", required=True, help="MODE_CORNER=TSV")
    parser.add_argument("--margin", type=float, default=10.0, help="hold slack kept, ps")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    timing = {}
    for item in args.timing:
        key, _, path = item.partition("=")
        if not SESSION.match(key) or not os.path.isfile(path):
            raise CheckError(f"--timing {item}: want MODE_CORNER=TSV with an existing table")
        timing[key] = {row["instance"]: (float(row["delay_ps"]), float(row["slack_ps"])) for row in read_table(path)}
    wanted = {f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "FF")}
    if set(timing) != wanted:
        raise CheckError(f"tables for {', '.join(sorted(wanted))} are needed, got {', '.join(sorted(timing))}")

    macros = read_lef(platform_lefs(args.lef_dir))
    design = read_def(args.def_file)
    netlist = Netlist(design, macros)
    holds = sorted(name for name in design.components if HOLD_NAME.match(name))
    for key, rows in timing.items():
        missing = [name for name in holds if name not in rows]
        if missing or len(rows) != len(holds):
            raise CheckError(f"table {key} has {len(rows)} buffers against {len(holds)} in the DEF")

    corners = ("SS", "FF")
    delays = {corner: {name: max(timing[f"{mode}_{corner}"][name][0] for mode in ("func", "shift"))
                       for name in holds} for corner in corners}
    output = {name: netlist.net_of[(name, "Y")] for name in holds}
    shortening = Shortening(netlist, corners, delays)

    # Buffers whose output net's value grew are the ones to judge again
    driven_by = {net: name for name, net in output.items()}

    def worst(name, key):
        corner = key[-2:]
        return timing[key][name][1] - shortening.value[corner][output[name]]

    order = sorted(holds, key=lambda name: (delays["FF"][name], name))
    taken = []
    for name in order:
        changed = shortening.take(name, output[name])
        judged = {name} | {driven_by[net] for _corner, net, _old in changed if net in driven_by}
        if all(worst(other, key) >= args.margin for other in judged for key in timing):
            taken.append(name)
        else:
            shortening.undo(name, changed)

    # --------------------------------------------------------------------------
    # List and summary
    # --------------------------------------------------------------------------
    keys = sorted(timing)
    with open(args.output, "w") as handle:
        handle.write("\t".join(["instance", "cell"] + [f"delay_{corner}_ps" for corner in corners]
                               + [f"slack_{key}_ps" for key in keys] + [f"after_{key}_ps" for key in keys]) + "\n")
        for name in sorted(taken):
            handle.write("\t".join([name, netlist.master(name)]
                                   + [f"{delays[corner][name]:.2f}" for corner in corners]
                                   + [f"{timing[key][name][1]:.2f}" for key in keys]
                                   + [f"{worst(name, key):.2f}" for key in keys]) + "\n")

    area = sum(macros[netlist.master(name)].area for name in taken)
    all_area = sum(macros[netlist.master(name)].area for name in holds)
    print(f"hold_removal: {len(taken)} of {len(holds)} hold buffers go ({area:.1f} of {all_area:.1f} um2), "
          f"each path through a hold buffer keeping {args.margin:.1f} ps")
    for key in keys:
        before = min(timing[key][name][1] for name in holds)
        after = min(worst(name, key) for name in holds)
        print(f"hold_removal: {key} worst slack through a hold buffer {before:.2f} ps, {after:.2f} ps expected")
    return 0


if __name__ == "__main__":
    run(main)
