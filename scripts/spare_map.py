#!/usr/bin/env python3
"""Picture of a layout's spare clusters: macros grey, standard cells dark, each cluster a red square with its
40 um (Manhattan) reach outlined, drawn from the components of the final DEF."""
import argparse
import struct
import sys
import zlib

from check_spare_reach import lef_sizes, read_components

FILL = ("DECAP", "FILLER")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=40.0)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    units, components = read_components(args.def_file)
    placed = [c for c in components if c[2] is not None]
    if not placed:
        print("spare_map: no placed components", file=sys.stderr)
        return 1
    right = max(x / units + sizes[m][0] for _, m, x, _, _ in placed)
    top = max(y / units + sizes[m][1] for _, m, _, y, _ in placed)
    width, height = int(right * args.scale) + 1, int(top * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    clusters = {}
    for name, master, x, y, _ in placed:
        w, h, kind = sizes[master]
        x, y = x / units, y / units
        if not kind.startswith(("CORE", "ENDCAP")):
            paint(x, y, x + w, y + h, (190, 190, 190))
        elif name.startswith("spare_"):
            box = clusters.setdefault(name.split("_")[1], [x, y, x + w, y + h])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
        elif not master.startswith(FILL):
            paint(x, y, x + w, y + h, (70, 70, 90))
    for box in clusters.values():
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        steps = int(args.reach * args.scale * 4)
        for step in range(steps):
            t = step / steps * 4
            side, f = int(t), t - int(t)
            dx, dy = [(1 - f, f), (-f, 1 - f), (f - 1, -f), (f, f - 1)][side]
            paint(cx + dx * args.reach, cy + dy * args.reach, cx + dx * args.reach, cy + dy * args.reach, (240, 170, 60))
        paint(cx - 2, cy - 2, cx + 2, cy + 2, (220, 0, 0))
    write_png(args.output, width, height, pixels)
    print(f"spare_map: {len(clusters)} clusters drawn into {args.output}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
