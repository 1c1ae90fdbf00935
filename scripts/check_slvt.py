#!/usr/bin/env python3
import argparse
import os
import sys

from check_support import failure, verdict
from netlist_cells import CELL_NAME, PHYSICAL_CLASSES, lef_classes, netlist_instances

NAME = "check-slvt"


def main():
    parser = argparse.ArgumentParser(description="share of super-low threshold cells in a netlist or DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for the cell classes")
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    parser.add_argument("netlist")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        return failure(NAME, f"no netlist {args.netlist}")
    classes = lef_classes(args.lef)
    if not classes:
        return failure(NAME, "no cell views to tell logic cells from taps and fill")
    try:
        instances = netlist_instances(args.netlist)
    except (OSError, ValueError) as error:
        return failure(NAME, str(error))

    # taps, fill and decaps carry no logic and stay out of the count, as do the macros
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for _, master in instances:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind.startswith("BLOCK") or kind.startswith(PHYSICAL_CLASSES):
            continue
        match = CELL_NAME.match(master)
        if match is None:
            unknown.add(master)
            continue
        counts[match.group(2)] += 1
    if unknown:
        return failure(NAME, f"cells of unknown kind: {', '.join(sorted(unknown)[:5])}")
    total = sum(counts.values())
    if total == 0:
        return failure(NAME, f"no standard cells in {args.netlist}")

    share = 100.0 * counts["SL"] / total
    figure = (f"SLVT {share:.2f}% ({counts['SL']} of {total} cells; LVT {counts['L']}, RVT {counts['R']}), "
              f"limit {args.limit:g}%")
    return verdict(NAME, share <= args.limit, figure)


if __name__ == "__main__":
    sys.exit(main())
