#!/usr/bin/env python3
"""Congestion map of a global route."""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    """Return the die size in um and the boxes of the block instances."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, die, text


def macro_boxes(text, units, lef_paths):
    sizes = {}
    for path in lef_paths:
        lef = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M):
            sizes[name] = (float(width), float(height))
    boxes = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def read_congestion(path):
    """Return (x1, y1, x2, y2, overflow) for every crowded gcell."""
    cells = []
    for block in open(path).read().split("violation type:")[1:]:
        overflow = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not overflow or not box:
            sys.exit(f"congestion map: unreadable entry in {path}: {block[:80]!r}")
        cells.append(tuple(float(value) for value in box.groups()) + (int(overflow.group(1)),))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    units, die, text = read_def(args.def_path)
    boxes = macro_boxes(text, units, args.lef)
    cells = read_congestion(args.congestion)
    width, height = int(die[2] * args.scale) + 1, int(die[3] * args.scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    # Paint a box, with y up
    def paint(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            offset = (height - 1 - row) * width
            for column in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                pixels[(offset + column) * 3:(offset + column) * 3 + 3] = bytes(colour)

    # Draw the macros, then each crowded gcell by its overflow
    for box in boxes:
        paint(*box, (70, 90, 130))
    total = 0
    for x1, y1, x2, y2, overflow in cells:
        total += overflow
        level = min(overflow, 4)
        paint(x1, y1, x2, y2, ((255, 230, 0), (255, 150, 0), (255, 60, 0), (255, 0, 200))[level - 1])
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(cells)} crowded gcells, {total} tracks over, {len(boxes)} macros, in {args.png}")


if __name__ == "__main__":
    main()
