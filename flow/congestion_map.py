#!/usr/bin/env python3
# Congestion map from a global-route congestion report

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

BIN = 20.0
SCALE = 3


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("macros", help="lines of: name x0 y0 x1 y1 in um, the first line the die")
    parser.add_argument("image")
    args = parser.parse_args()

    # Read the die and macro outlines
    boxes = []
    for line in open(args.macros):
        name, *coords = line.split()
        boxes.append((name, [float(value) for value in coords]))
    if not boxes or boxes[0][0] != "die":
        sys.exit("congestion_map: the outline file does not start with the die")
    die_width, die_height = boxes[0][1][2], boxes[0][1][3]

    # Sum overflow per bin
    overflow = Counter()
    entries = 0
    amount = None
    for line in open(args.report):
        found = re.search(r"overflow:(\d+)", line)
        if found:
            amount = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if amount is None:
                sys.exit(f"congestion_map: a box without an overflow figure: {line.strip()}")
            x, y = float(found.group(1)), float(found.group(2))
            overflow[(int(x // BIN), int(y // BIN))] += amount
            entries += 1
            amount = None
    print(f"congestion_map: {entries} congested gcells, overflow {sum(overflow.values())} in {len(overflow)} bins")

    # Print overflow by 100 um band of height
    bands = Counter()
    for (column, row), value in overflow.items():
        bands[int(row * BIN // 100) * 100] += value
    for band in sorted(bands):
        print(f"congestion_map: y {band:5d} to {band + 100:5d} um overflow {bands[band]}")

    # Draw bins in red over white, macros in grey outline
    columns = int(die_width / BIN) + 1
    rows = int(die_height / BIN) + 1
    pixels = [[(255, 255, 255)] * (columns * SCALE) for _ in range(rows * SCALE)]
    ranked = sorted(overflow.values())
    full = ranked[int(0.98 * (len(ranked) - 1))] if ranked else 1
    for (column, row), value in overflow.items():
        level = int(255 * min(1.0, value / full))
        for dy in range(SCALE):
            for dx in range(SCALE):
                y = (rows - 1 - row) * SCALE + dy
                x = column * SCALE + dx
                if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                    pixels[y][x] = (255, 255 - level, 255 - level)
    for name, (x0, y0, x1, y1) in boxes[1:]:
        left, right = int(x0 / BIN * SCALE), min(int(x1 / BIN * SCALE), columns * SCALE - 1)
        top, bottom = int((die_height - y1) / BIN * SCALE), min(int((die_height - y0) / BIN * SCALE), rows * SCALE - 1)
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = (90, 90, 90)
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = (90, 90, 90)
    write_png(args.image, pixels)
    print(f"congestion_map: wrote {args.image}")


if __name__ == "__main__":
    main()
