#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# change.py: tables of the gate-level change for the ECO stage
# ------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist_cells import ParseError, read_verilog

KINDS = {"tap": 4, "net": 3, "drive": 3, "stage": 4, "near": 3, "group": None}
PLACEMENT = ("near", "group")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the change as a module of spare cells")
parser.add_argument("--binding", required=True, help="what each port of the module stands for")
parser.add_argument("--spares", required=True, nargs="+", help="spare cell masters")
parser.add_argument("--output", required=True, help="folder for cells.tsv, pins.tsv and ports.tsv")
arguments = parser.parse_args()


def fail(text):
    print(f"eco-change: FAIL: {text}")
    sys.exit(1)


try:
    modules, order = read_verilog(arguments.netlist)
except (OSError, ParseError) as error:
    fail(error)
if len(order) != 1:
    fail(f"{arguments.netlist} holds {len(order)} modules, not one")
cells = modules[order[0]]

ports = []
with open(arguments.binding) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3 or fields[1] not in KINDS or len(fields) != (KINDS[fields[1]] or len(fields)):
            fail(f"{arguments.binding}:{number}: unparsed line {line.strip()!r}")
        ports.append(fields)
port_names = {fields[0] for fields in ports}

# Every cell must be a spare's master, and every pin named
wires = {}
rows = []
for master, instance, pins in cells:
    if master not in arguments.spares:
        fail(f"{instance} is a {master}, which is not a spare cell")
    if not isinstance(pins, dict):
        fail(f"{instance} has positional connections")
    for pin, wire in pins.items():
        if not wire:
            fail(f"{instance}/{pin} is unconnected")
        wires.setdefault(wire, []).append((instance, pin))
        rows.append((instance, pin, wire))

instances = {instance for _, instance, _ in cells}
for fields in ports:
    if fields[1] == "group":
        for cell in fields[2:]:
            if cell not in instances:
                fail(f"group {fields[0]} names {cell}, which is not a cell of the change")
    elif fields[1] == "near":
        if fields[0] not in instances or (fields[2] not in instances and fields[2] not in port_names):
            fail(f"near {fields[0]} {fields[2]}: not a cell and a cell or port of the change")
    elif fields[0] not in wires:
        fail(f"port {fields[0]} of {arguments.binding} reaches no cell")
stages = {fields[2] for fields in ports if fields[1] == "stage"}
for stage in stages:
    if stage not in {instance for _, instance, _ in cells}:
        fail(f"stage {stage} is not a cell of the change")

os.makedirs(arguments.output, exist_ok=True)
with open(os.path.join(arguments.output, "cells.tsv"), "w") as handle:
    for master, instance, _ in cells:
        handle.write(f"{instance}\t{master}\n")
with open(os.path.join(arguments.output, "pins.tsv"), "w") as handle:
    for row in rows:
        handle.write("\t".join(row) + "\n")
with open(os.path.join(arguments.output, "ports.tsv"), "w") as handle:
    for fields in ports:
        handle.write("\t".join(fields) + "\n")

counts = {}
for master, _, _ in cells:
    counts[master] = counts.get(master, 0) + 1
print("eco-change: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
