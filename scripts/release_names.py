#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# release_names.py: release 1.0 register names in today's form
# ------------------------------------------------------------------------------

import argparse
import re
import sys

PREFIX = "release-names:"

# Registers that release 1.1 moved into generate blocks or packed vectors.
# Each rule takes the name of one array element of release 1.0 and gives
# today's name; a packed rule gives the vector, its element width and count.
RENAMES = [
    (r"u_table\.(head_state|count|head_index|head_key|epoch|tokens|entry_stale)\[(\d+)\]",
     r"u_table.g_session[\2].\1"),
    (r"u_table\.request_local\[(\d+)\]", r"u_table.g_port[\1].request_local"),
    (r"(g_port\[\d+\]\.u_ingress)\.used\[(\d+)\]", r"\1.g_session[\2].slot_count"),
    (r"(g_port\[\d+\]\.u_ingress)\.tail\[(\d+)\]", r"\1.g_session[\2].slot_tail"),
    (r"(g_port\[\d+\]\.u_ingress)\.buffer\[(\d+)\]", r"\1.g_row[\2].row"),
    (r"u_egress\.store\[(\d+)\]", r"u_egress.g_entry[\1].row"),
    (r"u_read_path\.pair_data\[(\d+)\]", r"u_read_path.g_pair_stage[\1].station"),
]
PACKED = [
    (r"u_arbiter\.request\[(\d+)\]", "u_arbiter.request", 40, 9),
    (r"u_scheduler\.candidate\[(\d+)\]", "u_scheduler.candidate", 40, 3),
]

# Every rule must rename this many nets of the reference, or the release's
# sources have been read differently and the map is refused.
EXPECTED = {
    RENAMES[0][0]: 7 * 48,
    RENAMES[1][0]: 8,
    RENAMES[2][0]: 8 * 6,
    RENAMES[3][0]: 8 * 6,
    RENAMES[4][0]: 8 * 6,
    RENAMES[5][0]: 11,
    RENAMES[6][0]: 4,
    PACKED[0][0]: 9,
    PACKED[1][0]: 3,
}

WIRE = re.compile(r"^(\s*)wire\s+(?:\[(\d+):(\d+)\]\s+)?\\(\S+)\s*;\s*$")
REGISTER_OUTPUT = re.compile(r"\.Q\(\\(\S+)\s*\)")
ESCAPED = re.compile(r"\\(\S+)(\s*)(\[(\d+)(?::(\d+))?\])?")


def fail(message):
    print(f"{PREFIX} FAIL: {message}")
    sys.exit(1)


def build_map(text):
    """Today's name, and bit offset for packed vectors, of each renamed register net."""
    widths = {}
    for line in text.splitlines():
        match = WIRE.match(line)
        if match:
            high = int(match.group(2)) if match.group(2) else 0
            low = int(match.group(3)) if match.group(3) else 0
            widths[match.group(4)] = (high, low)

    registers = set(REGISTER_OUTPUT.findall(text))
    counts = dict.fromkeys(EXPECTED, 0)
    names = {}
    for old in sorted(registers):
        for pattern, replacement in RENAMES:
            if re.fullmatch(pattern, old):
                names[old] = (re.sub(pattern, replacement, old), 0)
                counts[pattern] += 1
        for pattern, vector, width, count in PACKED:
            match = re.fullmatch(pattern, old)
            if match:
                index = int(match.group(1))
                if index >= count or widths.get(old) != (width - 1, 0):
                    fail(f"{old} is not element {index} of {count} with {width} bits")
                names[old] = (vector, index * width)
                counts[pattern] += 1

    for pattern, found in counts.items():
        if found != EXPECTED[pattern]:
            fail(f"{pattern} renames {found} register nets, {EXPECTED[pattern]} expected")
    for old, (new, _) in names.items():
        if new in widths or new in registers:
            fail(f"{new} already stands in the reference")
    return names, widths


def rename(text, names, widths):
    packed = {vector: width * count for _, vector, width, count in PACKED}
    declared = set()
    out = []
    for line in text.splitlines(keepends=True):
        match = WIRE.match(line)
        if match and match.group(4) in names:
            new, _ = names[match.group(4)]
            if new in packed:
                if new not in declared:
                    declared.add(new)
                    out.append(f"{match.group(1)}wire [{packed[new] - 1}:0] \\{new} ;\n")
                continue
            width = f"[{match.group(2)}:{match.group(3)}] " if match.group(2) else ""
            out.append(f"{match.group(1)}wire {width}\\{new} ;\n")
            continue
        out.append(ESCAPED.sub(lambda found: rename_reference(found, names, widths, packed), line))
    return "".join(out)


def rename_reference(found, names, widths, packed):
    old = found.group(1)
    if old not in names:
        return found.group(0)
    new, offset = names[old]
    if new not in packed:
        return f"\\{new}{found.group(2)}{found.group(3) or ''}"

    # A packed element becomes a part select of the vector
    if found.group(3) is None:
        high, low = widths[old]
    elif found.group(5) is None:
        high = low = int(found.group(4))
    else:
        high, low = int(found.group(4)), int(found.group(5))
    if found.group(3) is not None and found.group(5) is None:
        return f"\\{new} [{high + offset}]"
    return f"\\{new} [{high + offset}:{low + offset}]"


def main():
    parser = argparse.ArgumentParser(description="Rename release 1.0 registers of a reference netlist to today's names")
    parser.add_argument("reference", help="word-level reference netlist written from release 1.0")
    parser.add_argument("output", help="the same netlist with today's register names")
    parser.add_argument("--map", required=True, help="list of the renamed register nets")
    args = parser.parse_args()

    text = open(args.reference).read()
    names, widths = build_map(text)
    with open(args.map, "w") as listing:
        listing.write("# generated by scripts/release_names.py from the release 1.0 reference\n")
        listing.write("# release 1.0 net, today's net, bit offset\n")
        for old in sorted(names):
            new, offset = names[old]
            listing.write(f"{old}\t{new}\t{offset}\n")
    renamed = rename(text, names, widths)

    left = [old for old in names if re.search(re.escape("\\" + old) + r"\s", renamed)]
    if left:
        fail(f"{len(left)} old names left in the output, such as {left[0]}")
    open(args.output, "w").write(renamed)
    print(f"{PREFIX} {len(names)} register nets renamed")


if __name__ == "__main__":
    main()
