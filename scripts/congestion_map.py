#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py: global route overflow over the placement
# ------------------------------------------------------------------------------
"""Draws a placed DEF's cells in grey, shaded by the units named with
--unit, with the gcells that a global route's congestion report lists in
red, as a PNG. Prints the count of overflowing gcells in squares of 10 um."""

import argparse
import collections
import re
import struct
import sys
import zlib

PALETTE = [(70, 130, 230), (60, 180, 90), (230, 160, 40), (170, 90, 200), (40, 190, 190), (200, 200, 60)]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("--unit", action="append", default=[], help="instance name prefix to colour")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units = 1000
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            else:
                match = component.match(line)
                if match:
                    cells.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
    if die is None or not cells:
        sys.exit(f"congestion_map: FAIL: no die area or no placed cells in {arguments.def_file}")

    boxes = []
    kind = None
    with open(arguments.congestion_report) as handle:
        for line in handle:
            if line.startswith("violation type"):
                kind = line.split(":", 1)[1].strip()
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                boxes.append((kind, *(float(v) for v in match.groups())))

    scale = arguments.scale
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x, y, rgb):
        column, row = int(x * scale), height - 1 - int(y * scale)
        if 0 <= column < width and 0 <= row < height:
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for name, x, y in cells:
        plain = name.replace("\\", "")
        rgb = (185, 185, 185)
        for index, prefix in enumerate(arguments.unit):
            if plain.startswith(prefix):
                rgb = PALETTE[index % len(PALETTE)]
        paint(x, y, rgb)

    squares = collections.Counter()
    for kind, x0, y0, x1, y1 in boxes:
        squares[(int(x0 // 10) * 10, int(y0 // 10) * 10)] += 1
        x = x0
        while x <= x1:
            y = y0
            while y <= y1:
                paint(x, y, (220, 0, 0))
                y += 1 / scale
            x += 1 / scale

    write_png(arguments.output, pixels, width, height)
    print(f"congestion_map: {len(boxes)} overflowing gcells, {len(cells)} instances")
    for (x, y), count in squares.most_common(8):
        print(f"congestion_map: {count:4d} in the square at ({x}, {y})")
    for index, prefix in enumerate(arguments.unit):
        print(f"congestion_map: colour {PALETTE[index % len(PALETTE)]} for {prefix}")


if __name__ == "__main__":
    main()
