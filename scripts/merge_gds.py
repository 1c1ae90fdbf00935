#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay without shapes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # the technology file names its LEF relative to the DEF's folder, so every LEF is given by its full path
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # the LEF abstracts give way to the cells' own layout; the router's via cells stay
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            abstracts.add(cell.name)
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in abstracts and cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:20])}")

    # only the design's own tree goes out
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.output)
    print(f"merge_gds: {args.output}, {len(list(result.each_cell()))} cells")


if __name__ == "__main__":
    main()
