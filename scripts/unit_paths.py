#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

from unit_area import unit_of


def endpoint_cell(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser(description="setup endpoints under a bound, by unit")
    parser.add_argument("table")
    parser.add_argument("--bound", type=float, default=20.0)
    args = parser.parse_args()

    rows = []
    try:
        with open(args.table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"FAIL cannot read {args.table}: {error}")
        return 1

    units = collections.defaultdict(list)
    for row in rows:
        name = endpoint_cell(row["endpoint"])
        unit = "ports" if "/" not in row["endpoint"] else unit_of(name)
        units[unit].append((float(row["slack_ps"]), int(row["depth"]), row["endpoint"], row["startpoint"]))

    print(f"{'unit':36} {'worst ps':>9} {'depth':>5} {'< 0':>6} {'< ' + format(args.bound, 'g'):>6}  worst endpoint, from")
    for unit, paths in sorted(units.items(), key=lambda item: min(item[1])[0]):
        worst = min(paths)
        failing = sum(1 for path in paths if path[0] < 0)
        print(f"{unit:36} {worst[0]:9.1f} {worst[1]:5d} {failing:6d} {len(paths):6d}  {worst[2]}, {worst[3]}")
    print(f"total: {sum(len(paths) for paths in units.values())} endpoints under {args.bound:g} ps, "
          f"{sum(1 for paths in units.values() for path in paths if path[0] < 0)} under 0 ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
