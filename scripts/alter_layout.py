#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def read_top(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"alter_layout: {path} has {len(tops)} top cells")
    return layout, tops[0]


def def_site_step(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["ROW"] and "STEP" in words:
                if units is None:
                    break
                return int(words[words.index("STEP") + 1]), units
    sys.exit(f"alter_layout: no units or row step in {path}")


# the component's x moves by whole sites in a copy of the DEF
def move_in_def(source, target, instance, distance):
    pattern = re.compile(rf"^(\s*-\s+{re.escape(instance)}\s+\S+\s.*\b(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + distance}{match.group(3)}\n"
                moved += 1
            writer.write(line)
    if moved != 1:
        sys.exit(f"alter_layout: {moved} placed components named {instance} in {source}")


def move_in_gds(source, target, instance, distance_um):
    layout, top = read_top(source)
    found = [item for item in top.each_inst() if item.property(1) == instance]
    if len(found) != 1:
        sys.exit(f"alter_layout: {len(found)} instances named {instance} in {source}")
    top.transform(found[0], kdb.Trans(round(distance_um / layout.dbu), 0))
    layout.write(target)


# same shapes under other cell names, with cells and layers made in the reverse order
def rename(source, target):
    layout, top = read_top(source)
    copy = kdb.Layout()
    copy.dbu = layout.dbu
    layers = {}
    for index in reversed(list(layout.layer_indexes())):
        layers[index] = copy.insert_layer(layout.get_info(index))
    cells = {}
    for number, cell in enumerate(reversed(list(layout.each_cell()))):
        name = cell.name if cell.cell_index() == top.cell_index() else f"C{number}_{cell.name[::-1]}"
        cells[cell.cell_index()] = copy.create_cell(name).cell_index()
    for cell in layout.each_cell():
        into = copy.cell(cells[cell.cell_index()])
        for index, layer in layers.items():
            into.shapes(layer).insert(cell.shapes(index))
        for item in cell.each_inst():
            array = item.cell_inst.dup()
            array.cell_index = cells[item.cell_index]
            into.insert(array)
    copy.write(target)


# one wire piece added on a routing layer, nothing else changed
def add_metal(source, target, layer, box_um):
    layout, top = read_top(source)
    number, datatype = (int(part) for part in layer.split("/"))
    index = layout.find_layer(kdb.LayerInfo(number, datatype))
    if index is None:
        sys.exit(f"alter_layout: no layer {layer} in {source}")
    left, bottom, right, top_edge = box_um
    top.shapes(index).insert(kdb.DBox(left, bottom, right, top_edge))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="altered copies of a final layout for the self-tests")
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move", help="one component moved by whole sites in a DEF copy and a GDS copy")
    move.add_argument("--instance", required=True)
    move.add_argument("--sites", type=int, default=1)
    move.add_argument("--def", dest="def_files", nargs=2, metavar=("SOURCE", "TARGET"), required=True)
    move.add_argument("--gds", dest="gds_files", nargs=2, metavar=("SOURCE", "TARGET"))
    names = commands.add_parser("rename", help="the GDS with every cell renamed and written in another order")
    names.add_argument("source")
    names.add_argument("target")
    metal = commands.add_parser("metal", help="the GDS with one box added on a metal layer")
    metal.add_argument("--layer", required=True)
    metal.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"))
    metal.add_argument("source")
    metal.add_argument("target")
    args = parser.parse_args()

    if args.command == "move":
        step, units = def_site_step(args.def_files[0])
        move_in_def(*args.def_files, args.instance, args.sites * step)
        if args.gds_files:
            move_in_gds(*args.gds_files, args.instance, args.sites * step / units)
        print(f"alter_layout: {args.instance} moved by {args.sites} site(s) of {step / units} um "
              f"in {args.def_files[1]}{' and ' + args.gds_files[1] if args.gds_files else ''}")
    elif args.command == "rename":
        rename(args.source, args.target)
        print(f"alter_layout: {args.target} holds the cells of {args.source} renamed and reordered")
    else:
        add_metal(args.source, args.target, args.layer, args.box)
        print(f"alter_layout: {args.target} has one box added on {args.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
