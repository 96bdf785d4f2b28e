#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_list.py: spare cells of a DEF with their locations
# ------------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


class DefError(Exception):
    pass


def read_components(path):
    """Returns the DEF's distance unit and [(instance, master, status, x, y, orientation)]."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise DefError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise DefError(f"{path}: unparsed component {entry[:60]!r}")
        placement = PLACEMENT.search(entry)
        if placement and placement.group(1) != "UNPLACED" and placement.group(2) is None:
            raise DefError(f"{path}: unparsed placement of {fields[1]}")
        if placement and placement.group(2) is not None:
            status, x, y, orientation = placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4)
        else:
            status, x, y, orientation = "UNPLACED", None, None, None
        components.append((fields[1].replace("\\", ""), fields[2], status, x, y, orientation))
    if len(components) != int(section.group(1)):
        raise DefError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return int(units.group(1)), components


def main():
    parser = argparse.ArgumentParser(description="spare cells of a placed DEF, as CSV")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spares")
    parser.add_argument("--csv", required=True, help="list to write")
    parser.add_argument("--used", help="table of spares that a change in metal took (third column)")
    arguments = parser.parse_args()

    try:
        units, components = read_components(arguments.design)
    except (OSError, ValueError, DefError) as error:
        print(f"spare-list: FAIL: {error}")
        return 1

    spares = [component for component in components if component[0].startswith(arguments.prefix)]
    if arguments.used:
        used = set()
        with open(arguments.used) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if not line.strip() or line.startswith("#"):
                    continue
                if len(fields) < 3:
                    print(f"spare-list: FAIL: unparsed line {line.strip()[:60]!r} in {arguments.used}")
                    return 1
                used.add(fields[2])
        spares = [component for component in spares if component[0] not in used]
        print(f"spare-list: {len(used)} spares used by the change left out")
    if not spares:
        print(f"spare-list: FAIL: no instance named {arguments.prefix}* in {arguments.design}")
        return 1

    # A spare that can move is no use to a metal-only change.
    loose = [name for name, _, status, _, _, _ in spares if status != "FIXED"]
    if loose:
        print(f"spare-list: FAIL: {len(loose)} of {len(spares)} spares not FIXED, first {loose[0]}")
        return 1

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation"])
        for name, master, _, x, y, orientation in sorted(spares, key=lambda spare: (spare[4], spare[3], spare[0])):
            writer.writerow([name, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation])

    counts = collections.Counter(master for _, master, _, _, _, _ in spares)
    for master, count in sorted(counts.items()):
        print(f"  {master:<24} {count:>6}")
    print(f"spare-list: {len(spares)} spares written to {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
