#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_cells.py: placed cell count of a DEF against its target
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import ParseError, read_def

# Taps, fill and decaps carry no logic and are not counted
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Classes by master name, first match wins
CLASSES = (
    ("flops", re.compile(r"^(SDF|DFF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("AO32", re.compile(r"^AO32")),
)


def main():
    parser = argparse.ArgumentParser(description="placed cells of a DEF, without spares, taps and fill")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--limit", type=int, required=True, help="most cells allowed, spares aside")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--macros", default="design.json", help="design.json that lists the macros")
    arguments = parser.parse_args()
    if not arguments.spare_prefix:
        print("check-cells: FAIL: an empty spare prefix would take every cell for a spare")
        return 1

    try:
        with open(arguments.macros) as handle:
            macros = set(json.load(handle)["macros"])
        instances = read_def(arguments.design)
    except (OSError, KeyError, ValueError, ParseError) as error:
        print(f"check-cells: FAIL: {error}")
        return 1

    counts = collections.Counter()
    for master, name in instances:
        if PHYSICAL_ONLY.match(master):
            counts["taps and fill"] += 1
        elif master in macros:
            counts["macros"] += 1
        elif name.startswith(arguments.spare_prefix):
            counts["spares"] += 1
        else:
            label = next((label for label, pattern in CLASSES if pattern.match(master)), "other logic")
            counts[label] += 1
            counts["cells"] += 1

    for label in ("flops", "clock gates", "inverters", "buffers", "AO32", "other logic", "spares", "macros",
                  "taps and fill"):
        print(f"  {label:<14} {counts[label]:>8,}")
    share = 100.0 * counts["spares"] / max(1, counts["cells"] + counts["spares"])
    print(f"check-cells: {counts['spares']:,} spares ({arguments.spare_prefix}*), {share:.2f}% of the placed cells")
    verdict = "PASS" if counts["cells"] <= arguments.limit else "FAIL"
    print(f"check-cells: {verdict}: {counts['cells']:,} placed cells without spares, taps, fill and macros, "
          f"limit {arguments.limit:,} ({arguments.design})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
