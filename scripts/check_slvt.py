#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slvt.py: SLVT share of the cells in a netlist or DEF
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import ParseError, flat_instances, read_def, read_verilog

# ASAP7 names a cell's threshold by its last suffix
THRESHOLDS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))

# Taps, fill and decaps carry no logic and stay out of the share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macros", default="design.json", help="design.json that lists the macros")
    arguments = parser.parse_args()

    try:
        with open(arguments.macros) as handle:
            macros = set(json.load(handle)["macros"])
        if arguments.design.endswith(".def"):
            instances = read_def(arguments.design)
        elif arguments.design.endswith(".v"):
            _, leaves = flat_instances(*read_verilog(arguments.design))
            instances = [(master, name) for master, name, _ in leaves]
        else:
            raise ParseError(f"{arguments.design}: neither .v nor .def")
    except (OSError, KeyError, ValueError, ParseError) as error:
        print(f"check-slvt: FAIL: {error}")
        return 1

    counts = {name: 0 for name, _ in THRESHOLDS}
    macro_count = 0
    physical_count = 0
    unknown = {}
    for master, _ in instances:
        if master in macros:
            macro_count += 1
            continue
        threshold = next((name for name, suffix in THRESHOLDS if master.endswith(suffix)), None)
        if threshold is None:
            unknown[master] = unknown.get(master, 0) + 1
        elif PHYSICAL_ONLY.match(master):
            physical_count += 1
        else:
            counts[threshold] += 1

    cells = sum(counts.values())
    print(f"check-slvt: {arguments.design}")
    print(f"  {'threshold':<10} {'cells':>8} {'share':>8}")
    for name, _ in THRESHOLDS:
        share = 100.0 * counts[name] / cells if cells else 0.0
        print(f"  {name:<10} {counts[name]:>8} {share:>7.1f}%")
    print(f"  left out: {macro_count} macros, {physical_count} tap, fill and decap cells")

    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        print(f"check-slvt: FAIL: cells of no known threshold: {listed}")
        return 1
    if cells == 0:
        print("check-slvt: FAIL: no cells")
        return 1
    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"check-slvt: {verdict}: SLVT {share:.1f}% of {cells} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
