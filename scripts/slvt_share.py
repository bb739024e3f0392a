#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in a layout
# ------------------------------------------------------------------------------
"""Counts the standard cells of a DEF by threshold voltage and fails when SLVT
cells are over 32% of them. Taps, fillers and decaps are not counted."""

import argparse

from layout_data import read_def, report, run

SLVT_LIMIT_PCT = 32.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVORS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", help="accepted for a common command line; not needed")
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for component in read_def(args.def_file).components.values():
        if component.master.startswith(PHYSICAL) or "_ASAP7_75t" not in component.master:
            continue
        suffix = component.master[component.master.rindex("_75t") + 4:]
        counts[FLAVORS[suffix]] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total if total else 0.0
    print(f"FIGURE slvt_share_pct {share:.1f}")
    detail = f"{counts['SLVT']} of {total} cells SLVT ({share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%), " \
             f"{counts['LVT']} LVT, {counts['RVT']} RVT"
    return report([(total > 0 and share <= SLVT_LIMIT_PCT, "slvt_share", detail)])


if __name__ == "__main__":
    run(main)
