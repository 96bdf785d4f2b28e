#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_map.py: picture of the static drop over the block
# ------------------------------------------------------------------------------
"""Draws the worst drop in each square of the block from a drop analysis's
voltage file (instance, terminal, layer, x, y, voltage), with the macros'
outlines from the DEF, as a PNG. Prints the worst points."""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_macros(path):
    units = 1000
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match:
                macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    return macros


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


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 20, 90)), (0.33, (0, 150, 200)), (0.66, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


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
    parser.add_argument("voltage_csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the rail is VSS: drop is the voltage itself")
    parser.add_argument("--scale", type=float, default=6.0, help="drop in percent at full red")
    parser.add_argument("--bin", type=float, default=1.0, help="square size, um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltage_csv) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: FAIL: unexpected header in {arguments.voltage_csv}: {header}")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"drop_map: FAIL: unparsed line {row}")
            drop = volts if arguments.ground else arguments.supply - volts
            points.append((x, y, 100.0 * drop / arguments.supply, row[0]))
    if not points:
        sys.exit("drop_map: FAIL: no points")

    width_um = max(p[0] for p in points) + arguments.bin
    height_um = max(p[1] for p in points) + arguments.bin
    columns = int(width_um / arguments.bin) + 1
    rows = int(height_um / arguments.bin) + 1
    worst = [-1.0] * (columns * rows)
    for x, y, drop, _ in points:
        index = int(y / arguments.bin) * columns + int(x / arguments.bin)
        worst[index] = max(worst[index], drop)

    pixels = bytearray(columns * rows * 3)
    for row in range(rows):
        for column in range(columns):
            drop = worst[row * columns + column]
            rgb = (255, 255, 255) if drop < 0 else colour(drop / arguments.scale)
            offset = ((rows - 1 - row) * columns + column) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    sizes = macro_sizes(arguments.lef)
    for master, x0, y0, orient in read_macros(arguments.def_file):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        c0, c1 = int(x0 / arguments.bin), int((x0 + w) / arguments.bin)
        r0, r1 = int(y0 / arguments.bin), int((y0 + h) / arguments.bin)
        for column in range(c0, min(c1, columns - 1) + 1):
            for row in (r0, min(r1, rows - 1)):
                offset = ((rows - 1 - row) * columns + column) * 3
                pixels[offset:offset + 3] = b"\x00\x00\x00"
        for row in range(r0, min(r1, rows - 1) + 1):
            for column in (c0, min(c1, columns - 1)):
                offset = ((rows - 1 - row) * columns + column) * 3
                pixels[offset:offset + 3] = b"\x00\x00\x00"

    write_png(arguments.output, pixels, columns, rows)
    points.sort(key=lambda p: -p[2])
    average = sum(p[2] for p in points) / len(points)
    print(f"drop_map: worst {points[0][2]:.2f}% at {points[0][3]} ({points[0][0]:.1f}, {points[0][1]:.1f}), average {average:.2f}%")
    cells = [p for p in points if "u_macro" not in p[3]]
    print(f"drop_map: worst cell {cells[0][2]:.2f}% at {cells[0][3]} ({cells[0][0]:.1f}, {cells[0][1]:.1f})")
    print(f"drop_map: scale 0 to {arguments.scale}% over {columns} x {rows} squares of {arguments.bin} um")


if __name__ == "__main__":
    main()
