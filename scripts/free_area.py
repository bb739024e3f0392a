#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# free_area.py  Free placement area by floorplan region
# ------------------------------------------------------------------------------
"""Prints the placement area left free in each way channel, in the west strip
and in the bands north and south of the SRAM array, the room that the
floorplan keeps for an ECO.

The regions are found from the placed macros. A way's channel lies between its
tag and data macro, and the channels of one column are split where the next
way's macros begin. The west strip runs from the core's west edge to the array
over the array's height, and the bands take the full core width above and below
it. Free area is the row area of a region less the area of logic cells, clock
buffers, taps and the macro halos. Filler and decap cells count as free,
because an ECO can remove them, and their share is printed beside it.

Exit code 0 when the regions can be judged, 1 when the DEF lacks the macros or
a region has no rows, 2 when an input cannot be read.
"""

import argparse
import re

from layout_data import CheckError, platform_lefs, read_def, read_lef, report, run

# The flow's keep-out around each macro
MACRO_HALO = 1.08

ROTATED = ("E", "W", "FE", "FW")


def component_box(component, macro):
    width, height = macro.width, macro.height
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(boxes):
    """Area covered by a few rectangles, by splitting at their edges."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def find_regions(design, macros):
    """Named region boxes, or the reason why they cannot be found."""
    rams = [component for component in design.components.values()
            if component.master in macros and macros[component.master].kind == "BLOCK"]
    if not rams:
        return None, "the DEF holds no macros, so the way channels cannot be found"
    unplaced = [ram.name for ram in rams if ram.status == "UNPLACED"]
    if unplaced:
        return None, f"{len(unplaced)} macros are not placed, such as {unplaced[0]}"

    ways = {}
    for ram in rams:
        kind = "tag" if "tag" in ram.name else "data" if "data" in ram.name else None
        match = re.search(r"way[^0-9/.]*([0-9]+)", ram.name)
        if kind is None or match is None:
            return None, f"macro {ram.name} is not the tag or data macro of a way"
        ways.setdefault(int(match.group(1)), {})[kind] = component_box(ram, macros[ram.master])

    channels = {}
    for way, pair in sorted(ways.items()):
        if set(pair) != {"tag", "data"}:
            return None, f"way {way} lacks its {'tag' if 'tag' not in pair else 'data'} macro"
        west, east = sorted(pair.values())
        box = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        if box[0] >= box[2] or box[1] >= box[3]:
            return None, f"the macros of way {way} do not face across a channel"
        channels[way] = box

    # Each channel reaches up to the next way of its column, so the column is
    # split without a gap between stacked ways.
    for way, box in channels.items():
        above = [other[1] for other in channels.values()
                 if other[0] == box[0] and other[2] == box[2] and other[1] >= box[3]]
        if above:
            channels[way] = (box[0], box[1], box[2], min(above))

    boxes = [box for pair in ways.values() for box in pair.values()]
    array = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    regions = [(f"way {way} channel", box) for way, box in sorted(channels.items())]
    regions.append(("west strip", (core[0], array[1], array[0], array[3])))
    regions.append(("north band", (core[0], array[3], core[2], core[3])))
    regions.append(("south band", (core[0], core[1], core[2], array[1])))
    halos = [(box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO)
             for box in boxes]
    return (regions, halos), None


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

def measure(design, macros, regions, halos):
    """Row, halo, cell, tap and spacer area of each region."""
    figures = {name: dict(rows=0.0, halo=0.0, logic=0.0, taps=0.0, spacers=0.0) for name, _ in regions}

    for row in design.rows:
        blocked = [box for box in (clip(halo, row) for halo in halos) if box]
        for name, region in regions:
            inside = clip(row, region)
            if inside is None:
                continue
            figures[name]["rows"] += overlap(inside, inside)
            if blocked:
                figures[name]["halo"] += union_area([box for box in (clip(halo, inside) for halo in blocked) if box])

    for component in design.components.values():
        if component.status == "UNPLACED":
            continue
        if component.master not in macros:
            raise CheckError(f"no LEF for {component.master}")
        kind = macros[component.master].kind
        if kind == "BLOCK":
            continue
        column = "spacers" if kind == "CORE SPACER" else "taps" if kind == "CORE WELLTAP" else "logic"
        box = component_box(component, macros[component.master])
        for name, region in regions:
            area = overlap(box, region)
            if area:
                figures[name][column] += area

    for values in figures.values():
        values["free"] = values["rows"] - values["halo"] - values["logic"] - values["taps"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("def_file")
    args = parser.parse_args()

    macros = read_lef(platform_lefs(args.lef_dir))
    design = read_def(args.def_file)
    if not design.rows:
        return report([(False, "regions", "the DEF has no rows")])
    found, cause = find_regions(design, macros)
    if found is None:
        return report([(False, "regions", cause)])
    regions, halos = found
    figures = measure(design, macros, regions, halos)

    print(f"{'region':<16}{'x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}{'rows':>10}{'halo':>8}"
          f"{'logic':>10}{'taps':>8}{'free':>10}{'free %':>8}{'filler':>10}")
    for name, box in regions:
        values = figures[name]
        share = 100 * values["free"] / values["rows"] if values["rows"] else 0.0
        print(f"{name:<16}{box[0]:8.2f}{box[1]:8.2f}{box[2]:8.2f}{box[3]:8.2f}{values['rows']:10.1f}"
              f"{values['halo']:8.1f}{values['logic']:10.1f}{values['taps']:8.1f}{values['free']:10.1f}"
              f"{share:8.1f}{values['spacers']:10.1f}")
    totals = {column: sum(values[column] for values in figures.values())
              for column in ("rows", "halo", "logic", "taps", "free", "spacers")}
    print(f"{'total':<48}{totals['rows']:10.1f}{totals['halo']:8.1f}{totals['logic']:10.1f}"
          f"{totals['taps']:8.1f}{totals['free']:10.1f}{100 * totals['free'] / totals['rows']:8.1f}"
          f"{totals['spacers']:10.1f}")
    print("areas in um2, filler: filler and decap area, counted in free")

    # Rows outside every region would be left out of the table without notice
    row_area = sum(overlap(row, row) for row in design.rows)
    empty = [name for name, _ in regions if figures[name]["rows"] <= 0.0]
    channels = [figures[name]["free"] for name, _ in regions if name.endswith("channel")]
    results = [(not empty, "regions",
                f"{len(channels)} way channels, the west strip and both bands hold rows" if not empty
                else ", ".join(f"{name} has no rows" for name in empty)),
               (abs(row_area - totals["rows"]) < 0.01, "row_coverage",
                f"the regions hold {totals['rows']:.1f} of {row_area:.1f} um2 of rows")]

    if all(passed for passed, _, _ in results):
        print(f"FIGURE free_area_channel_min_um2 {min(channels):.1f}")
        print(f"FIGURE free_area_channels_um2 {sum(channels):.1f}")
        print(f"FIGURE free_area_west_um2 {figures['west strip']['free']:.1f}")
        print(f"FIGURE free_area_total_um2 {totals['free']:.1f}")
    return report(results)


if __name__ == "__main__":
    run(main)
