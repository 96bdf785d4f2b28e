#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_eco_cells.py: cells a change in metal added, removed, moved or resized
# ------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_list import DefError, read_components

parser = argparse.ArgumentParser()
parser.add_argument("base", help="final DEF of the frozen base")
parser.add_argument("changed", help="final DEF after the change")
arguments = parser.parse_args()

try:
    _, base = read_components(arguments.base)
    _, changed = read_components(arguments.changed)
except (OSError, ValueError, DefError) as error:
    print(f"check-eco-cells: FAIL: {error}")
    sys.exit(1)

base_by_name = {component[0]: component for component in base}
changed_by_name = {component[0]: component for component in changed}

moved = []
resized = []
for name, component in base_by_name.items():
    other = changed_by_name.get(name)
    if other is None:
        continue
    if other[1] != component[1]:
        resized.append(name)
    if other[3:] != component[3:]:
        moved.append(name)

# A cell that only took a new name stands with the same master, place and
# orientation under it
removed = {name: component for name, component in base_by_name.items() if name not in changed_by_name}
added = {name: component for name, component in changed_by_name.items() if name not in base_by_name}
by_place = {component[1:]: name for name, component in removed.items()}
renamed = []
for name, component in list(added.items()):
    old = by_place.pop(component[1:], None)
    if old is not None:
        renamed.append((old, name))
        del added[name]
        del removed[old]

for old, new in sorted(renamed):
    print(f"check-eco-cells: {old} renamed {new}")
print(f"check-eco-cells: {len(base)} cells before, {len(changed)} after: {len(added)} added, {len(removed)} removed, "
      f"{len(moved)} moved, {len(resized)} resized, {len(renamed)} renamed in place")
faults = [(len(added), "added", sorted(added)), (len(removed), "removed", sorted(removed)),
          (len(moved), "moved", sorted(moved)), (len(resized), "resized", sorted(resized))]
failed = False
for count, kind, names in faults:
    if count:
        print(f"check-eco-cells: FAIL: {count} cells {kind}, first {names[0]}")
        failed = True
if not failed:
    print("check-eco-cells: PASS")
sys.exit(1 if failed else 0)
