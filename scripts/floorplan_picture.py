#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_picture.py: macros, stations and grid of a layout as a PNG
# ------------------------------------------------------------------------------
"""Draws a DEF's cells as grey dots, the fixed registers of the bus stations
and ports in orange, the macros as dark boxes and the M8 and M9 straps as
thin lines (VDD red, VSS blue), as a small PNG for the README."""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STRAP = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--mark", help="table of spares used in metal (x and y in um in its 4th and 5th columns)")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    units = 1000
    die = None
    cells, macros, straps = [], [], []
    net = None
    in_special = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRAP.search(line)
                if match:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    straps.append((net, match.group(1), x0 / units, y0 / units, x1 / units, y1 / units))
            else:
                match = COMPONENT.match(line)
                if match:
                    name, master, status = match.group(1), match.group(2), match.group(3)
                    x, y = int(match.group(4)) / units, int(match.group(5)) / units
                    if master in sizes:
                        w, h = sizes[master]
                        if match.group(6) in ("E", "W", "FE", "FW"):
                            w, h = h, w
                        macros.append((x, y, x + w, y + h))
                    elif not re.match(r"(FILLER|TAP|PHY)", name):
                        cells.append((x, y, status in ("FIXED", "FIRM")))
    if die is None or not cells:
        sys.exit(f"floorplan_picture: FAIL: no die area or no cells in {arguments.def_file}")

    scale = arguments.scale
    die_w = max(p[0] for p in die)
    die_h = max(p[1] for p in die)
    width, height = int(die_w * scale) + 1, int(die_h * scale) + 1
    pixels = bytearray(b"\x10" * (width * height * 3))

    def inside(x, y):
        # ray casting on the die polygon
        result = False
        for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
            if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
                result = not result
        return result

    def paint(x, y, rgb, alpha=1.0):
        column, row = int(x * scale), height - 1 - int(y * scale)
        if 0 <= column < width and 0 <= row < height:
            offset = (row * width + column) * 3
            old = pixels[offset:offset + 3]
            pixels[offset:offset + 3] = bytes(int(o * (1 - alpha) + n * alpha) for o, n in zip(old, rgb))

    for row in range(height):
        for column in range(width):
            if inside((column + 0.5) / scale, (height - 1 - row + 0.5) / scale):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = b"\xf4\xf4\xf4"
    for x, y, fixed in cells:
        if not fixed:
            paint(x, y, (150, 150, 150), 0.5)
    for x0, y0, x1, y1 in macros:
        x = x0
        while x <= x1:
            y = y0
            while y <= y1:
                paint(x, y, (60, 70, 110))
                y += 0.5 / scale
            x += 0.5 / scale
    for net, layer, x0, y0, x1, y1 in straps:
        rgb = (200, 40, 40) if net == "VDD" else (40, 90, 210)
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for step in range(steps + 1):
            t = step / steps
            paint(x0 + (x1 - x0) * t, y0 + (y1 - y0) * t, rgb, 0.35)
    for x, y, fixed in cells:
        if fixed:
            for dx in (0, 1 / scale):
                paint(x + dx, y, (240, 140, 0))
    marks = []
    if arguments.mark:
        with open(arguments.mark) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if not line.strip() or line.startswith("#"):
                    continue
                try:
                    marks.append((float(fields[3]), float(fields[4])))
                except (IndexError, ValueError):
                    sys.exit(f"floorplan_picture: FAIL: unparsed line {line.strip()[:60]!r} in {arguments.mark}")
    for x, y in marks:
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                paint(x + dx / scale, y + dy / scale, (0, 170, 60))
    write_png(arguments.output, pixels, width, height)
    print(f"floorplan_picture: {len(cells)} cells, {sum(c[2] for c in cells)} station registers, "
          f"{len(macros)} macros, {len(straps)} M8 and M9 straps, {len(marks)} spares marked")


if __name__ == "__main__":
    main()
