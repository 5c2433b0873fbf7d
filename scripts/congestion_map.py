#!/usr/bin/env python3
"""Congestion map"""

import argparse
import struct
import sys
import zlib
from pathlib import Path

# Usage over capacity, and the colour from that share up
SCALE = [
    (0.0, (255, 255, 255)),
    (0.5, (200, 230, 200)),
    (0.8, (250, 220, 90)),
    (0.95, (245, 150, 40)),
    (1.05, (210, 30, 30)),
]
MACRO = (90, 90, 90)
BORDER = (0, 0, 0)


def colour(share):
    chosen = SCALE[0][1]
    for low, rgb in SCALE:
        if share >= low:
            chosen = rgb
    return chosen


def read_map(path):
    macros, die, cells = [], None, []
    for line in Path(path).read_text().splitlines():
        fields = line.split(",")
        if fields[0] == "macro":
            macros.append(tuple(float(v) for v in fields[1:5]))
        elif fields[0] == "die":
            die = tuple(float(v) for v in fields[1:5])
        elif fields[0] == "gcell" and fields[1] != "x_um":
            x, y = float(fields[1]), float(fields[2])
            vcap, vuse, hcap, huse = (int(v) for v in fields[3:7])
            cells.append((x, y, vcap, vuse, hcap, huse))
        elif fields[0] != "gcell":
            sys.exit(f"congestion_map: unknown line in {path}: {line}")
    if die is None or not cells:
        sys.exit(f"congestion_map: {path} has no die or no gcells")
    return macros, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y] for v in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's usage over capacity per gcell.")
    parser.add_argument("map_csv", help="gcell table written by band_crossings.tcl with BAND_MAP set")
    parser.add_argument("png")
    parser.add_argument("--direction", choices=["vertical", "horizontal"], default="vertical")
    parser.add_argument("--scale", type=float, default=0.5, help="pixels a micron")
    args = parser.parse_args()

    macros, die, cells = read_map(args.map_csv)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    xs = sorted({cell[0] for cell in cells})
    step = xs[1] - xs[0] if len(xs) > 1 else die[2] - die[0]
    hot = 0
    print(f"congestion_map: {len(cells)} gcells of {step:g} um, {args.direction} layers")

    def fill(x0, y0, x1, y1, rgb):
        for py in range(max(0, int((die[3] - y1) * args.scale)), min(height, int((die[3] - y0) * args.scale) + 1)):
            for px in range(max(0, int((x0 - die[0]) * args.scale)), min(width, int((x1 - die[0]) * args.scale) + 1)):
                pixels[py][px] = rgb

    for x, y, vcap, vuse, hcap, huse in cells:
        capacity, usage = (vcap, vuse) if args.direction == "vertical" else (hcap, huse)
        share = usage / capacity if capacity else 0.0
        hot += share >= 1.05
        fill(x, y, x + step, y + step, colour(share))
    for box in macros:
        fill(*box, MACRO)
    for px in range(width):
        pixels[0][px] = pixels[height - 1][px] = BORDER
    for py in range(height):
        pixels[py][0] = pixels[py][width - 1] = BORDER
    write_png(args.png, width, height, pixels)
    print(f"congestion_map: {hot} gcells at 105% of capacity or more, wrote {args.png}")


if __name__ == "__main__":
    main()
