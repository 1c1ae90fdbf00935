#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist_cells import open_text

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
UNNAMED = re.compile(r"^_\d+_$")


def lef_sizes(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def read_netlist(path):
    cells = {}
    current = None
    text = []
    with open_text(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (match.group(2).lstrip("\\"), match.group(1))
                text = [line]
            elif current:
                text.append(line)
            if current and line.rstrip().endswith(");"):
                pins = {pin: net.strip() for pin, net in CONNECTION.findall("".join(text))}
                cells[current[0]] = (current[1], pins)
                current = None
    return cells


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        lane = parts[0][len("g_lane["):-1]
        sub = parts[2] if len(parts) > 3 else "lane registers"
        return f"lane {lane} " + re.sub(r"\[\d+\]$", "", sub)
    if len(parts) == 1:
        return "top"
    return re.sub(r"\[\d+\]$", "", parts[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    sizes, outputs = lef_sizes(args.lef)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cells")
    missing = sorted({master for master, _ in cells.values() if master not in sizes})
    if missing:
        sys.exit(f"no size for {', '.join(missing[:5])}")

    # drivers and readers of each net
    drivers = {}
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = name
            else:
                readers[net].append(name)

    # a named cell keeps its unit; an unnamed one takes the unit of the nearest named cell that it feeds
    unit = {name: unit_of(name) for name in cells if not UNNAMED.match(name)}
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            driver = drivers.get(net)
            if driver and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)
    # what feeds no named cell, such as the logic of output ports, takes the unit of the cell that drives it
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for reader in readers[net]:
                if reader not in unit:
                    unit[reader] = unit[name]
                    queue.append(reader)
    for name in cells:
        unit.setdefault(name, "unattributed")

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, _) in cells.items():
        entry = totals[unit[name]]
        if master.startswith("fakeram"):
            entry[2] += sizes[master]
        else:
            entry[0] += 1
            entry[1] += sizes[master]
    cell_count = sum(entry[0] for entry in totals.values())
    cell_area = sum(entry[1] for entry in totals.values())
    print(f"{'unit':34} {'cells':>7} {'cell um2':>10} {'macro um2':>10}")
    for name, (count, area, macro) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:34} {count:7d} {area:10.1f} {macro:10.1f}")
    print(f"{'total':34} {cell_count:7d} {cell_area:10.1f} {sum(entry[2] for entry in totals.values()):10.1f}")


if __name__ == "__main__":
    main()
