#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# frozen_share.py  Frozen instances, macros, outline and pins after an ECO
# ------------------------------------------------------------------------------
"""Compares an ECO layout with the signed-off one, instance by instance, and
fails when fewer of the frozen instances keep their location than --min-kept
(97% by default), when more are moved or removed than --max-lost (if given),
or when a macro, the die area, a core row or a pin has changed.

The frozen instances are the logic cells, the clock buffers and the macros of
the start DEF. An instance keeps its location when an instance of its name has
the same origin and orientation in the ECO DEF, whatever its master. Taps and
filler and decap cells are counted apart and not judged, because the ECO
refills the rows.

Exit code 0 when every check passes, 1 when one fails, 2 when an input cannot
be read.
"""

import argparse
import math

from layout_data import CheckError, platform_lefs, read_def, read_lef, report, run

CLASSES = ("logic cells", "clock buffers", "macros")
UNJUDGED = ("taps", "filler and decap")

# Clock tree synthesis names its buffers with this prefix
CLOCK_BUFFER_PREFIX = "clkbuf_"


def instance_class(component, macros):
    if component.master not in macros:
        raise CheckError(f"no LEF for {component.master}")
    kind = macros[component.master].kind
    if kind == "BLOCK":
        return "macros"
    if kind == "CORE WELLTAP":
        return "taps"
    if kind == "CORE SPACER":
        return "filler and decap"
    if component.name.startswith(CLOCK_BUFFER_PREFIX):
        return "clock buffers"
    return "logic cells"


def location(component):
    return (component.x, component.y, component.orient)


# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

def compare_instances(start, eco, macros):
    """Counts by class, with the frozen instances that lost their place."""
    counts = {name: dict(start=0, kept=0, moved=0, resized=0, resized_in_place=0, removed=0, added=0)
              for name in CLASSES + UNJUDGED}
    lost = []
    for name, component in start.components.items():
        kind = instance_class(component, macros)
        counts[kind]["start"] += 1
        other = eco.components.get(name)
        if other is None:
            change = "removed"
        elif other.master != component.master:
            change = "resized_in_place" if location(other) == location(component) else "resized"
        else:
            change = "kept" if location(other) == location(component) else "moved"
        counts[kind][change] += 1
        if change == "resized_in_place":
            counts[kind]["resized"] += 1
        elif change != "kept" and kind in CLASSES:
            lost.append(f"{name} {'resized and moved' if change == 'resized' else change}")
    for name, component in eco.components.items():
        if name not in start.components:
            counts[instance_class(component, macros)]["added"] += 1
    return counts, lost


def check_lost(counts, frozen, max_lost, lost):
    """Moved, resized and moved, and removed frozen instances against a bound."""
    count = sum(counts[name][change] for name in CLASSES for change in ("moved", "removed"))
    count += sum(counts[name]["resized"] - counts[name]["resized_in_place"] for name in CLASSES)
    if not frozen:
        return (False, "moved_or_removed", "the start DEF holds no frozen instances")
    share = count / frozen
    # Rounded up, so that 1.004% is never shown as 1.00%
    percent = math.ceil(10000 * share) / 100
    print(f"FIGURE frozen_moved_or_removed_pct {percent:.2f}")
    detail = f"{count} of {frozen} frozen instances moved or removed ({percent:.2f}%, at most {100 * max_lost:.2f}%)"
    if share > max_lost and lost:
        detail += ", such as " + ", ".join(lost[:3])
    return (share <= max_lost, "moved_or_removed", detail)


def print_counts(counts):
    columns = ("start", "kept", "moved", "resized", "removed", "added")
    print(f"{'class':<18}" + "".join(f"{column:>10}" for column in columns))
    for name in CLASSES:
        print(f"{name:<18}" + "".join(f"{counts[name][column]:10d}" for column in columns))
    total = {column: sum(counts[name][column] for name in CLASSES) for column in columns}
    print(f"{'frozen total':<18}" + "".join(f"{total[column]:10d}" for column in columns))
    for name in UNJUDGED:
        print(f"{name:<18}" + "".join(f"{counts[name][column]:10d}" for column in columns) + "  not judged")
    in_place = sum(counts[name]["resized_in_place"] for name in CLASSES)
    print("Kept means the same name, master and location.")
    print(f"Of the resized instances, {in_place} kept their location.")


# ------------------------------------------------------------------------------
# Macros, outline and pins
# ------------------------------------------------------------------------------

def check_macros(start, eco, macros):
    rams = [component for component in start.components.values() if instance_class(component, macros) == "macros"]
    changed = []
    for ram in rams:
        other = eco.components.get(ram.name)
        if other is None:
            changed.append(f"{ram.name} removed")
        elif (other.master, location(other)) != (ram.master, location(ram)):
            changed.append(f"{ram.name} {ram.master} at ({ram.x:.3f}, {ram.y:.3f}) {ram.orient}, "
                           f"now {other.master} at ({other.x:.3f}, {other.y:.3f}) {other.orient}")
    added = [component.name for component in eco.components.values()
             if component.name not in start.components and instance_class(component, macros) == "macros"]
    changed += [f"{name} added" for name in added]
    if not rams:
        return (False, "macros", "the start DEF holds no macros")
    return (not changed, "macros", f"all {len(rams)} macros kept name, master, location and orientation"
            if not changed else "; ".join(changed[:4]))


def box_text(box):
    return "({:.3f}, {:.3f}, {:.3f}, {:.3f})".format(*box)


def check_outline(start, eco):
    causes = []
    if eco.die != start.die:
        causes.append(f"die area {box_text(start.die)} is now {box_text(eco.die)}")
    start_rows, eco_rows = sorted(start.rows), sorted(eco.rows)
    if eco_rows != start_rows:
        missing = sorted(set(start_rows) - set(eco_rows))
        extra = sorted(set(eco_rows) - set(start_rows))
        causes.append(f"{len(start_rows)} core rows are now {len(eco_rows)}, {len(missing)} changed or removed"
                      + (f" such as {box_text(missing[0])}" if missing else "")
                      + f", {len(extra)} new")
    return (not causes, "outline", f"die area and {len(start_rows)} core rows unchanged"
            if not causes else "; ".join(causes))


def pin_geometry(pin):
    """Direction, use and each port's position and shapes, without the status."""
    return (pin.direction, pin.use, [(port[0] and port[0][1:], sorted(port[1])) for port in pin.ports])


def describe_pin(pin):
    if not pin.ports or pin.ports[0][0] is None:
        return f"{pin.direction} unplaced"
    _, x, y, orient = pin.ports[0][0]
    shapes = ", ".join(f"{layer} {' '.join(values)}" for _, layer, values in pin.ports[0][1])
    return f"{pin.direction} {shapes} at ({x:.3f}, {y:.3f}) {orient}"


def check_pins(start, eco):
    changed = []
    for name, pin in sorted(start.pins.items()):
        other = eco.pins.get(name)
        if other is None:
            changed.append(f"{name} removed")
        elif pin_geometry(other) != pin_geometry(pin):
            changed.append(f"{name} {describe_pin(pin)}, now {describe_pin(other)}")
    changed += [f"{name} added" for name in sorted(eco.pins) if name not in start.pins]
    if not start.pins:
        return (False, "pins", "the start DEF has no pins")
    return (not changed, "pins", f"all {len(start.pins)} pins kept direction, shape, layer and position"
            if not changed else f"{len(changed)} of {len(start.pins)} pins differ: " + "; ".join(changed[:4]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--min-kept", type=float, default=0.97,
                        help="least share of frozen instances that keep their location")
    parser.add_argument("--max-lost", type=float,
                        help="largest share of frozen instances that are moved or removed")
    parser.add_argument("start_def", help="signed-off DEF")
    parser.add_argument("eco_def", help="DEF after the ECO")
    args = parser.parse_args()

    macros = read_lef(platform_lefs(args.lef_dir))
    start = read_def(args.start_def)
    eco = read_def(args.eco_def)

    counts, lost = compare_instances(start, eco, macros)
    print_counts(counts)
    frozen = sum(counts[name]["start"] for name in CLASSES)
    kept = sum(counts[name]["kept"] + counts[name]["resized_in_place"] for name in CLASSES)
    share = kept / frozen if frozen else 0.0

    # Rounded down, so that 99.996% is never shown as 100.00%
    percent = math.floor(10000 * share) / 100
    if frozen:
        print(f"FIGURE frozen_kept_pct {percent:.2f}")

    detail = f"{kept} of {frozen} frozen instances kept their location ({percent:.2f}%, " \
             f"at least {100 * args.min_kept:.2f}%)"
    if share < args.min_kept and lost:
        detail += ", such as " + ", ".join(lost[:3])
    results = [(frozen > 0 and share >= args.min_kept, "kept_location",
                detail if frozen else "the start DEF holds no frozen instances")]
    if args.max_lost is not None:
        results.append(check_lost(counts, frozen, args.max_lost, lost))
    results += [check_macros(start, eco, macros),
               check_outline(start, eco),
               check_pins(start, eco)]
    return report(results)


if __name__ == "__main__":
    run(main)
