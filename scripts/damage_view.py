#!/usr/bin/env python3
"""Writes a damaged copy of a hand-off view, for the self-test of the read-back checks."""
import argparse
import re
import sys


def damage_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.source)
    cell = layout.cell(args.cell)
    if cell is None or cell.is_ghost_cell():
        sys.exit(f"damage_view: no cell {args.cell} defined in {args.source}")
    # a ghost cell keeps its instances but is not written, so the copy places a cell that it does not define
    cell.clear()
    cell.ghost_cell = True
    layout.write(args.target)
    print(f"damage_view: {args.target} places {args.cell} without defining it")


def damage_lef(args):
    lines = open(args.source).read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if re.match(r"\s*PIN %s\s*$" % re.escape(args.pin), line):
            inside = True
        elif re.match(r"\s*END %s\s*$" % re.escape(args.pin), line):
            inside = False
        elif inside:
            rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$", line)
            if rect:
                x0, y0, x1, y1 = map(float, rect.group(2, 3, 4, 5))
                lines[index] = (f"{rect.group(1)}{x0:.3f} {y0 + args.dy:.3f} {x1:.3f} {y1 + args.dy:.3f}"
                                f"{rect.group(6)}")
                moved += 1
    if moved == 0:
        sys.exit(f"damage_view: no shape of pin {args.pin} in {args.source}")
    with open(args.target, "w") as target:
        target.write("\n".join(lines))
    print(f"damage_view: {args.target} with {moved} shapes of {args.pin} moved by {args.dy:g} um")


def damage_spef(args):
    code = None
    dropped = 0
    with open(args.source) as source, open(args.target, "w") as target:
        skipping = False
        for line in source:
            mapped = re.match(r"(\*\d+)\s+(\S+)$", line)
            if mapped and mapped.group(2) == args.net:
                code = mapped.group(1)
            if line.startswith("*D_NET ") and line.split()[1] in (code, args.net):
                skipping = True
                dropped += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != 1:
        sys.exit(f"damage_view: {dropped} parasitic sections of {args.net} in {args.source}")
    print(f"damage_view: {args.target} without the parasitics of {args.net}")


def damage_liberty(args):
    text = open(args.source).read()
    pin = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(args.pin), text, re.M)
    if pin is None:
        sys.exit(f"damage_view: no pin {args.pin} in {args.source}")
    arc = re.compile(r'timing_type\s*:\s*%s\s*;' % re.escape(args.timing_type))
    found = arc.search(text, pin.end())
    following = re.compile(r'^\s*pin\(', re.M).search(text, pin.end())
    if found is None or (following and found.start() > following.start()):
        sys.exit(f"damage_view: pin {args.pin} has no {args.timing_type} arc")
    end = re.compile(r'^\s*timing\(\)|^\s*pin\(', re.M).search(text, found.end())
    end = end.start() if end else len(text)

    def shift(values):
        numbers = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda number: f"{float(number.group()) + args.shift:g}",
                         values.group(1))
        return f'values({numbers})'

    body, count = re.subn(r"values\(([^)]*)\)", shift, text[found.end():end])
    if count == 0:
        sys.exit(f"damage_view: the {args.timing_type} arc of {args.pin} holds no table")
    with open(args.target, "w") as target:
        target.write(text[:found.end()] + body + text[end:])
    print(f"damage_view: {args.target} with {count} tables of the {args.pin} {args.timing_type} arc "
          f"shifted by {args.shift:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    gds = views.add_parser("gds", help="one cell placed but left undefined")
    gds.add_argument("--cell", required=True)
    lef = views.add_parser("lef", help="the shapes of one pin moved up or down")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--dy", type=float, required=True, help="um")
    spef = views.add_parser("spef", help="the parasitics of one net dropped")
    spef.add_argument("--net", required=True)
    liberty = views.add_parser("liberty", help="every table of one arc shifted, in the library's time unit")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--timing-type", required=True)
    liberty.add_argument("--shift", type=float, required=True)
    for view in (gds, lef, spef, liberty):
        view.add_argument("source")
        view.add_argument("target")
    args = parser.parse_args()
    {"gds": damage_gds, "lef": damage_lef, "spef": damage_spef, "liberty": damage_liberty}[args.view](args)


if __name__ == "__main__":
    main()
