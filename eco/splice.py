#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice.py: routed changed nets into the edited DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("edited", help="DEF after the change, without wires on the changed nets")
parser.add_argument("routed", help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="changed nets, one a line (first field)")
parser.add_argument("--layers", required=True, nargs="+", help="layers that the changed nets may use")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"eco-splice: FAIL: {text}")
    sys.exit(1)


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"\s*{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(rf"\s*END\s+{name}\b", line):
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """{name: (first line, last line)} of the section's '- name ... ;' entries"""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            if lines[index].strip():
                fail(f"unparsed line {lines[index].strip()[:60]!r}")
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry {match.group(1)} without ';'")
        found[match.group(1)] = (first, index)
        index += 1
    return found


edited = open(arguments.edited).read().split("\n")
routed = open(arguments.routed).read().split("\n")
changed = [line.split()[0] for line in open(arguments.nets) if line.strip() and not line.startswith("#")]

edited_start, edited_end = section(edited, "NETS")
routed_start, routed_end = section(routed, "NETS")
edited_nets = entries(edited, edited_start, edited_end)
routed_nets = entries(routed, routed_start, routed_end)

# Vias that the router defined, by name
via_start, via_end = section(routed, "VIAS")
routed_vias = {name: routed[first:last + 1] for name, (first, last) in entries(routed, via_start, via_end).items()}
edited_via_start, edited_via_end = section(edited, "VIAS")
edited_vias = entries(edited, edited_via_start, edited_via_end)

replacements = {}
new_vias = {}
layers_used = set()
for name in changed:
    if name not in edited_nets:
        fail(f"changed net {name} is not in the edited DEF")
    if name not in routed_nets:
        fail(f"changed net {name} is not in the routed DEF")
    first, last = routed_nets[name]
    text = routed[first:last + 1]
    body = " ".join(text)
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
    if pins >= 2 and "+ ROUTED" not in body:
        fail(f"changed net {name} with {pins} pins was not routed")
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
        layers_used.add(layer)
        if layer not in arguments.layers:
            fail(f"changed net {name} uses {layer}")
    for token in re.findall(r"\)\s+(\S+)", body):
        if token in routed_vias and token not in edited_vias:
            new_vias[token] = routed_vias[token]
    replacements[edited_nets[name][0]] = (edited_nets[name][1], text)

output = []
index = 0
while index < len(edited):
    if index in replacements:
        last, text = replacements[index]
        output.extend(text)
        index = last + 1
        continue
    if index == edited_via_end and new_vias:
        for text in new_vias.values():
            output.extend(text)
    output.append(edited[index])
    index += 1

# The VIAS count covers the added definitions
if new_vias:
    for number, line in enumerate(output):
        match = re.match(r"(\s*VIAS\s+)(\d+)(\s*;.*)", line)
        if match:
            output[number] = f"{match.group(1)}{int(match.group(2)) + len(new_vias)}{match.group(3)}"
            break

with open(arguments.output, "w") as handle:
    handle.write("\n".join(output))
print(f"eco-splice: {len(replacements)} nets spliced, {len(new_vias)} vias added, layers {' '.join(sorted(layers_used))}")
