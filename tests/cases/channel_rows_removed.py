#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# channel_rows_removed.py  DEF without the rows of one way channel
# ------------------------------------------------------------------------------
"""Copies a layout DEF without the rows that lie between the tag and data macro
of way 3. The free area of that channel cannot be judged, so the free area
check must fail on it. The cells of the channel stay in the copy."""

import argparse
import re
import sys

WAY = 3

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="layout DEF to copy")
    parser.add_argument("output", help="copy to write")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()

    # Macros of the way, and the lowest macro above them in their column
    macros = []
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2).startswith("fakeram"):
            macros.append((match.group(1), int(match.group(3)), int(match.group(4))))
    pair = {("tag" if "tag" in name else "data"): (x, y) for name, x, y in macros
            if re.search(rf"way[^0-9/.]*{WAY}\b", name) and ("tag" in name or "data" in name)}
    if set(pair) != {"tag", "data"}:
        sys.exit(f"channel_rows_removed: no tag and data macro of way {WAY}")
    west, east = sorted(x for x, _ in pair.values())
    bottom = pair["tag"][1]
    top = min((y for _, x, y in macros if x == pair["tag"][0] and y > bottom), default=None)

    # A row that reaches into the channel from below counts as a channel row
    heights = sorted({int(match.group(2)) for match in map(ROW.match, lines) if match})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))

    kept = []
    removed = 0
    for line in lines:
        match = ROW.match(line)
        if match:
            x, y = int(match.group(1)), int(match.group(2))
            if west < x < east and y + pitch > bottom and (top is None or y < top):
                removed += 1
                continue
        kept.append(line)
    if not removed:
        sys.exit(f"channel_rows_removed: no rows between the macros of way {WAY}")

    with open(args.output, "w") as handle:
        handle.writelines(kept)
    print(f"way {WAY}: {removed} rows removed between x {west} and {east}")


if __name__ == "__main__":
    main()
