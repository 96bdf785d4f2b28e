#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_notch.py: clears the notch from the abstract's obstructions
# ------------------------------------------------------------------------------
"""Cuts every OBS rectangle of a block's abstract back to the die's L outline.

A LEF macro is a rectangle, and the abstract writer obstructs the notch on
every layer, which would keep the egress MAC out of it. The notch is the
part of the bounding box outside the DEF's DIEAREA polygon.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def inner_corner(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                width = max(x for x, _ in points)
                height = max(y for _, y in points)
                inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
                if len(points) != 6 or len(inner) != 1:
                    sys.exit(f"abstract_notch: FAIL: DIEAREA is not an L with one inner corner: {line.strip()}")
                return inner[0]
    sys.exit(f"abstract_notch: FAIL: no DIEAREA in {def_path}")


def clip(x0, y0, x1, y1, inner_x, inner_y):
    # The L is the box below inner_y together with the box west of inner_x.
    pieces = []
    if x0 < inner_x:
        pieces.append((x0, y0, min(x1, inner_x), y1))
    if x1 > inner_x and y0 < inner_y:
        pieces.append((max(x0, inner_x), y0, x1, min(y1, inner_y)))
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    inner_x, inner_y = inner_corner(arguments.def_file)
    output = []
    in_obs = False
    cut = 0
    with open(arguments.lef) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "OBS":
                in_obs = True
            elif in_obs and stripped == "END":
                in_obs = False
            match = RECT.match(line) if in_obs else None
            if not match:
                output.append(line)
                continue
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            pieces = clip(x0, y0, x1, y1, inner_x, inner_y)
            if pieces != [(x0, y0, x1, y1)]:
                cut += 1
            for piece in pieces:
                output.append(f"{indent}RECT  {piece[0]:g} {piece[1]:g} {piece[2]:g} {piece[3]:g} ;\n")
    if not any(line.strip() == "OBS" for line in output):
        sys.exit(f"abstract_notch: FAIL: no OBS section in {arguments.lef}")
    with open(arguments.lef, "w") as handle:
        handle.writelines(output)
    print(f"abstract_notch: {cut} obstructions cut back to the L, inner corner ({inner_x:g}, {inner_y:g})")


if __name__ == "__main__":
    main()
