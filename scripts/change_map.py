#!/usr/bin/env python3
"""Picture of a metal change: the area around the changed nets, standard cells grey, free spares blue, used spares
red, and the changed nets' wires and vias coloured by layer, drawn from the final DEF."""
import argparse
import csv
import re
import sys

from check_spare_reach import lef_sizes, read_components
from spare_map import write_png

FILL = ("DECAP", "FILLER")
LAYER_COLOURS = {
    "M1": (0, 150, 0), "M2": (0, 90, 230), "M3": (230, 0, 200), "M4": (240, 140, 0), "M5": (0, 190, 190),
    "M6": (150, 60, 0), "M7": (120, 0, 160),
}


def read_wires(path, names):
    """Segments of the named nets' regular wiring: (layer, x0, y0, x1, y1) in DEF units."""
    wanted = set(names)
    wires = {name: [] for name in names}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"change_map: {path} has no NETS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if name not in wanted:
            continue
        body = " ".join(words[2:])
        routed = re.split(r"\+ ROUTED|NEW", body)
        for path_text in routed[1:]:
            layer_match = re.match(r"\s*(\w+)", path_text)
            if not layer_match:
                continue
            layer = layer_match.group(1)
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", path_text):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                wires[name].append((layer, start[0], start[1], end[0], end[1]))
            if len(points) == 1:
                wires[name].append(("via", points[0][0], points[0][1], points[0][0], points[0][1]))
    missing = [name for name in names if not wires[name]]
    if missing:
        raise SystemExit(f"change_map: no wiring in {path} for {', '.join(missing)}")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare list with the release and connections columns")
    parser.add_argument("--nets", required=True, help="nets of the change, one a line with its kind")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels a micron")
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    units, components = read_components(args.def_file)
    with open(args.spares) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "release" not in rows[0]:
        print(f"change_map: {args.spares} has no release column", file=sys.stderr)
        return 1
    used = {row["instance"] for row in rows if row["release"]}
    with open(args.nets) as handle:
        nets = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")
                and not line.split()[1] == "tie"]
    wires = read_wires(args.def_file, nets)
    xs = [v for segments in wires.values() for s in segments for v in (s[1], s[3])]
    ys = [v for segments in wires.values() for s in segments for v in (s[2], s[4])]
    left, right = min(xs) / units - args.margin, max(xs) / units + args.margin
    bottom, top = min(ys) / units - args.margin, max(ys) / units + args.margin
    width, height = int((right - left) * args.scale) + 1, int((top - bottom) * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int((y0 - bottom) * args.scale)), min(height, int((y1 - bottom) * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int((x0 - left) * args.scale)), min(width, int((x1 - left) * args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    drawn = 0
    marks = []
    for name, master, x, y, _ in components:
        if x is None or master.startswith(FILL):
            continue
        w, h, kind = sizes[master]
        x, y = x / units, y / units
        if x > right or x + w < left or y > top or y + h < bottom:
            continue
        if name in used:
            marks.append((x, y, x + w, y + h))
            continue
        if name.startswith("spare_"):
            colour = (120, 160, 255)
        elif not kind.startswith(("CORE", "ENDCAP")):
            colour = (150, 150, 150)
        else:
            colour = (215, 215, 215)
        gap = 0.03
        paint(x + gap, y + gap, x + w - gap, y + h - gap, colour)
        drawn += 1
    for segments in wires.values():
        for layer, x0, y0, x1, y1 in segments:
            colour = LAYER_COLOURS.get(layer, (0, 0, 0))
            x0, x1 = sorted((x0 / units, x1 / units))
            y0, y1 = sorted((y0 / units, y1 / units))
            half = 0.05 if layer != "via" else 0.09
            paint(x0 - half, y0 - half, x1 + half, y1 + half, colour)
    for x0, y0, x1, y1 in marks:
        paint(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, (0, 0, 0))
        paint(x0, y0, x1, y1, (220, 0, 0))
    write_png(args.output, width, height, pixels)
    print(f"change_map: {len(nets)} nets and {len(used)} used spares among {drawn} cells drawn into {args.output}, "
          f"{width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
