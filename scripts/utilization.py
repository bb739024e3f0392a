#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization.py  Core utilization of a layout
# ------------------------------------------------------------------------------
"""Prints the area of cells, taps and macros over the core area of a DEF, the
measure that sign-off reports, with the standard cells alone beside it. Filler
and decap cells (class CORE SPACER) are counted apart, because they only fill
the rows after routing."""

import argparse

from layout_data import component_area, platform_lefs, read_def, read_lef, run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("def_file")
    args = parser.parse_args()

    macros = read_lef(platform_lefs(args.lef_dir))
    design = read_def(args.def_file)
    rows = design.rows
    core_area = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[3] for r in rows) - min(r[1] for r in rows))
    blocks = component_area(design, macros, lambda c: macros[c.master].kind == "BLOCK")
    spacers = component_area(design, macros, lambda c: macros[c.master].kind == "CORE SPACER")
    cells = component_area(design, macros, lambda c: macros[c.master].kind not in ("BLOCK", "CORE SPACER"))
    print(f"core {core_area:.0f} um2, macros {blocks:.0f} um2, cells and taps {cells:.0f} um2, "
          f"filler and decap {spacers:.0f} um2")
    print(f"FIGURE utilization_pct {100 * (cells + blocks) / core_area:.1f}")
    print(f"FIGURE cell_area_um2 {cells:.0f}")
    return 0


if __name__ == "__main__":
    run(main)
