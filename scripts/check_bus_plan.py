#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_bus_plan.py: bus plan tables against the layout and sign-off timing
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

PREFIX = "check-bus-plan:"
HEADER = ["From", "To", "Count", "Box (um)", "Layers", "Plan (um)", "Span (um)", "Slack (ns)", "Exact"]
BOX_WORDS = {"placed": "placed", "macro": "macros", "pins": "pins"}
BUS_TITLES = {"read": "read path", "time": "chip-time tree", "feed": "feedthrough", "ingress": "ingress to bank"}

# A register may stand 1 um outside its box: the floorplan snaps a station's
# spread to rows and sites and moves a register off a taken site to the
# nearest free one.
BOX_MARGIN_UM = 1.0
BOX_TOLERANCE_UM = 0.01
SPAN_TOLERANCE_UM = 0.1
SETUP_ROLES = ("setup", "output setup")


class Unparsed(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is not a number")


# ------------------------------------------------------------------------------
# Layout facts
# ------------------------------------------------------------------------------

FACT_FIELDS = {"layout": None, "member": 3, "register": 7, "station": 6, "stage": 15,
               "endpoint": 4, "unrouted": 4, "unfed": 4, "end": 1}


def read_facts(path):
    facts = {"layout": {}, "members": {}, "registers": {}, "stations": {}, "stages": [],
             "endpoints": {}, "unrouted": {}, "unfed": {}}
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{line_number}"
            if kind not in FACT_FIELDS:
                raise Unparsed(f"{where}: unknown line '{line.strip()[:80]}'")
            if FACT_FIELDS[kind] is not None and len(fields) != FACT_FIELDS[kind]:
                raise Unparsed(f"{where}: {len(fields)} fields in a {kind} line")
            if kind == "layout":
                facts["layout"][fields[1]] = fields[2:]
            elif kind == "member":
                facts["members"].setdefault(fields[1], set()).add(fields[2])
            elif kind == "register":
                facts["registers"].setdefault(fields[1], []).append(
                    (fields[2], [number(value, where) for value in fields[3:7]]))
            elif kind == "station":
                name, end_kind, count, box, bbox = fields[1:]
                facts["stations"][name] = {
                    "kind": end_kind, "count": int(count),
                    "box": None if box == "-" else [number(value, where) for value in box.split()],
                    "bbox": None if bbox == "-" else [number(value, where) for value in bbox.split()]}
            elif kind == "stage":
                bus, start, stop, feeds, fed, nets, cells, repeaters, inputs, layers, span = fields[1:12]
                facts["stages"].append({
                    "bus": bus, "from": start, "to": stop, "feeds": feeds, "fed": int(fed), "nets": int(nets),
                    "cells": int(cells), "repeaters": int(repeaters), "inputs": int(inputs),
                    "layers": [] if layers == "-" else layers.split(","), "span": number(span, where),
                    "span_where": fields[12:15]})
            elif kind in ("endpoint", "unrouted", "unfed"):
                key = "endpoints" if kind == "endpoint" else kind
                facts[key].setdefault((fields[1], fields[2]), []).append(fields[3])
            elif kind == "end":
                ended = True
    if not ended:
        raise Unparsed(f"{path}: ends early, without its end line")
    if "def" not in facts["layout"]:
        raise Unparsed(f"{path}: no layout line")
    return facts


# ------------------------------------------------------------------------------
# Sign-off timing
# ------------------------------------------------------------------------------

def read_timing(path):
    """Setup slack rows by endpoint: (slack, startpoint) for each path group."""
    rows = {}
    worst = None
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Unparsed(f"{where}: unparsed slack line '{line.strip()[:80]}'")
                if fields[1] == "max" and fields[2] in SETUP_ROLES:
                    rows.setdefault(fields[5], []).append((number(fields[4], where), fields[6]))
            elif fields[0] == "worst":
                if len(fields) != 3:
                    raise Unparsed(f"{where}: unparsed worst line '{line.strip()[:80]}'")
                if fields[1] == "max":
                    worst = number(fields[2], where)
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unparsed(f"{path}: ends early, without its end line")
    if not rows or worst is None:
        raise Unparsed(f"{path}: no setup slack section")
    return rows, worst


def stage_slack(stage, facts, timing):
    """Worst setup slack into the stage's inputs, the path's start, and
    whether that start lies on the stage's first end. Paths from other input
    pins (the resets) are not the bus's and are left out."""
    own = facts["members"].get(stage["from"], set())
    worst = None
    missing = []
    for pin in facts["endpoints"].get((stage["from"], stage["to"]), []):
        if pin not in timing:
            missing.append(pin)
            continue
        for slack, start in timing[pin]:
            start_object = start.rsplit("/", 1)[0] if "/" in start else start
            if "/" not in start and start_object not in own:
                continue
            if worst is None or slack < worst[0]:
                worst = (slack, start, start_object in own)
    return worst, missing


# ------------------------------------------------------------------------------
# Sign-off layout
# ------------------------------------------------------------------------------

def same_layout(facts, report_path):
    """Faults that show the sign-off run judged another layout than this one:
    its report keeps the digest of the DEF that it read."""
    with open(report_path) as handle:
        try:
            inputs = json.load(handle)["inputs"]
        except (ValueError, KeyError, TypeError):
            raise Unparsed(f"{report_path}: no inputs section")
    # A change in metal's run also reads its base's DEF; the layout judged
    # is the one at this check's own path
    own_path = facts["layout"]["def"][0]
    layouts = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    if len(layouts) > 1:
        layouts = {path: digest for path, digest in layouts.items()
                   if os.path.realpath(path) == os.path.realpath(own_path)
                   or os.path.realpath(own_path).endswith("/" + path.lstrip("./"))}
    if len(layouts) != 1:
        raise Unparsed(f"{report_path}: {len(layouts)} layouts among the inputs match {own_path}, not one")
    (path, digest), = layouts.items()
    hasher = hashlib.sha256()
    with open(own_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    if hasher.hexdigest() != digest:
        return [f"the sign-off run timed another layout: the digest of its {path} is not that of {own_path}"]
    return []


# ------------------------------------------------------------------------------
# Document tables
# ------------------------------------------------------------------------------

BORDER = re.compile(r"^=+( +=+)+\s*$")


def columns_of(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def cells_of(line, columns):
    cells = []
    for index, (start, end) in enumerate(columns):
        stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
        if index + 1 < len(columns) and line[end:stop].strip():
            raise Unparsed(f"text between columns {index + 1} and {index + 2}")
        cells.append(line[start:end if index + 1 < len(columns) else None].strip())
    return cells


def parse_layers(text, where):
    layers = set()
    for token in re.split(r"\s*,\s*", text.strip()):
        match = re.fullmatch(r"M(\d)(?:-M(\d))?", token)
        if not match:
            raise Unparsed(f"{where}: unparsed layers '{text}'")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        if high < low:
            raise Unparsed(f"{where}: layer range '{token}' runs backwards")
        layers.update(f"M{level}" for level in range(low, high + 1))
    return layers


def parse_row(cells, where):
    start, stop, count, box, layers, plan, span, slack, exact = cells
    for name in (start, stop):
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name):
            raise Unparsed(f"{where}: unparsed end name '{name}'")
    if not re.fullmatch(r"\d+", count):
        raise Unparsed(f"{where}: unparsed count '{count}'")
    if box in BOX_WORDS.values():
        box_value = box
    else:
        parts = re.split(r"\s*,\s*", box)
        if len(parts) != 4:
            raise Unparsed(f"{where}: unparsed box '{box}'")
        box_value = [number(part, where) for part in parts]
    if exact not in ("yes", "no"):
        raise Unparsed(f"{where}: exact is '{exact}', not yes or no")
    return {"from": start, "to": stop, "count": int(count), "box": box_value,
            "layers": parse_layers(layers, where), "plan": number(plan, where),
            "span": number(span, where), "slack": number(slack, where), "exact": exact == "yes", "where": where}


def read_document(path):
    """Rows of every table whose header is the bus plan's, by (from, to)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    rows = {}
    tables = 0
    index = 0
    while index + 2 < len(lines):
        if not (BORDER.match(lines[index]) and BORDER.match(lines[index + 2])):
            index += 1
            continue
        columns = columns_of(lines[index])
        try:
            header = cells_of(lines[index + 1], columns)
        except Unparsed:
            header = []
        if header[:2] != ["From", "To"]:
            index += 3
            continue
        if header != HEADER:
            raise Unparsed(f"{path}:{index + 2}: bus table header {header}, not {HEADER}")
        tables += 1
        index += 3
        while index < len(lines) and not BORDER.match(lines[index]):
            where = f"{path}:{index + 1}"
            if lines[index].strip():
                try:
                    row = parse_row(cells_of(lines[index], columns), where)
                except Unparsed as error:
                    raise Unparsed(f"{where}: unparsed row '{lines[index].strip()}' ({error})")
                key = (row["from"], row["to"])
                if key in rows:
                    raise Unparsed(f"{where}: stage {key[0]} > {key[1]} is given twice")
                rows[key] = row
            index += 1
        if index >= len(lines):
            raise Unparsed(f"{path}: a bus table has no closing border")
        index += 1
    if not tables:
        raise Unparsed(f"{path}: no bus table (header {' | '.join(HEADER)})")
    return rows


# ------------------------------------------------------------------------------
# Measured table
# ------------------------------------------------------------------------------

def layer_text(layers):
    levels = sorted(int(layer[1:]) for layer in layers)
    runs = []
    for level in levels:
        if runs and level == runs[-1][1] + 1:
            runs[-1][1] = level
        else:
            runs.append([level, level])
    return ", ".join(f"M{low}" if low == high else f"M{low}-M{high}" for low, high in runs)


def measured_row(stage, facts, timing, rows):
    station = facts["stations"][stage["to"]]
    if station["kind"] == "box":
        box = ", ".join(f"{value:.2f}" for value in station["box"])
    else:
        box = BOX_WORDS[station["kind"]]
    worst, _ = stage_slack(stage, facts, timing)
    row = rows.get((stage["from"], stage["to"]))
    return [stage["from"], stage["to"], str(station["count"]), box, layer_text(stage["layers"]) or "-",
            f"{row['plan']:g}" if row else "?", f"{stage['span']:.1f}",
            f"{worst[0]:.3f}" if worst else "-", ("yes" if worst[2] else "no") if worst else "-"]


def print_tables(facts, timing, rows):
    for bus, title in BUS_TITLES.items():
        table = [HEADER] + [measured_row(stage, facts, timing, rows) for stage in facts["stages"] if stage["bus"] == bus]
        widths = [max(len(line[index]) for line in table) for index in range(len(HEADER))]
        border = "  ".join("=" * width for width in widths)
        print(f"\n{title}:\n")
        print(border)
        print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
        print(border)
        for line in table[1:]:
            print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        print(border)
    print("\nworst paths that start off the stage's first end:")
    for stage in facts["stages"]:
        worst, _ = stage_slack(stage, facts, timing)
        if worst and not worst[2]:
            print(f"  {stage['from']} > {stage['to']}: {worst[0]:.3f} ns from {worst[1]}")
    print("\nlongest hops:")
    for stage in facts["stages"]:
        net, driver, sink = stage["span_where"]
        print(f"  {stage['from']} > {stage['to']}: {stage['span']:.1f} um on {net}, {driver} to {sink}")
    print()


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def judge(facts, timing, rows, slack_tolerance):
    faults = []
    measured = set()
    for stage in facts["stages"]:
        key = (stage["from"], stage["to"])
        name = f"{stage['from']} > {stage['to']}"
        measured.add(key)
        station = facts["stations"][stage["to"]]
        row = rows.get(key)
        if row is None:
            faults.append(f"stage {name} is not in the document")
            continue
        where = row["where"]

        if station["count"] != row["count"]:
            faults.append(f"{where}: {stage['to']} has {station['count']} members, the table {row['count']}")
        if station["kind"] == "box":
            if not isinstance(row["box"], list):
                faults.append(f"{where}: {stage['to']} is a station with a box, the table says {row['box']}")
            else:
                if any(abs(doc - plan) > BOX_TOLERANCE_UM for doc, plan in zip(row["box"], station["box"])):
                    planned = ", ".join(f"{value:.2f}" for value in station["box"])
                    faults.append(f"{where}: the box of {stage['to']} is not the floorplan's for this outline ({planned})")
                x0, y0, x1, y1 = row["box"]
                outside = [register for register, (cx0, cy0, cx1, cy1) in facts["registers"].get(stage["to"], [])
                           if cx0 < x0 - BOX_MARGIN_UM or cy0 < y0 - BOX_MARGIN_UM
                           or cx1 > x1 + BOX_MARGIN_UM or cy1 > y1 + BOX_MARGIN_UM]
                if outside:
                    faults.append(f"{where}: {len(outside)} of {station['count']} registers of {stage['to']} lie "
                                  f"outside its box, as {outside[0]}")
        elif row["box"] != BOX_WORDS[station["kind"]]:
            faults.append(f"{where}: {stage['to']} is {BOX_WORDS[station['kind']]}, the table says {row['box']}")

        if stage["inputs"] == 0:
            faults.append(f"{where}: stage {name} reaches no input of {stage['to']}")
        if stage["feeds"] == "every" and stage["fed"] < station["count"]:
            unfed = facts["unfed"].get(key, ["?"])
            faults.append(f"{where}: {station['count'] - stage['fed']} members of {stage['to']} take nothing "
                          f"from {stage['from']}, as {unfed[0]}")
        unrouted = facts["unrouted"].get(key, [])
        if unrouted:
            faults.append(f"{where}: {len(unrouted)} nets of stage {name} have no routing, as {unrouted[0]}")

        extra = set(stage["layers"]) - row["layers"]
        if extra:
            faults.append(f"{where}: stage {name} uses {layer_text(extra)}, outside {layer_text(row['layers'])}")
        if stage["span"] > row["plan"]:
            faults.append(f"{where}: stage {name} has a hop of {stage['span']:.1f} um, past the planned "
                          f"{row['plan']:g} um ({stage['span_where'][1]} to {stage['span_where'][2]})")
        if stage["span"] > row["span"] + SPAN_TOLERANCE_UM:
            faults.append(f"{where}: stage {name} has a hop of {stage['span']:.1f} um, the table {row['span']:.1f} um")

        worst, missing = stage_slack(stage, facts, timing)
        if missing:
            faults.append(f"{where}: {len(missing)} inputs of stage {name} have no setup slack in the sign-off "
                          f"report, as {missing[0]}")
        if worst is None:
            faults.append(f"{where}: the sign-off report gives stage {name} no setup slack")
            continue
        if worst[0] < 0:
            faults.append(f"{where}: stage {name} misses setup by {-worst[0]:.3f} ns (from {worst[1]})")
        if worst[0] < row["slack"] - slack_tolerance:
            faults.append(f"{where}: stage {name} has {worst[0]:.3f} ns of setup slack, below the table's "
                          f"{row['slack']:.3f} ns (from {worst[1]})")
        if worst[2] != row["exact"]:
            faults.append(f"{where}: stage {name}'s worst path starts at {worst[1]}, so exact is "
                          f"{'yes' if worst[2] else 'no'}, not {'yes' if row['exact'] else 'no'}")

    for key, row in rows.items():
        if key not in measured:
            faults.append(f"{row['where']}: stage {key[0]} > {key[1]} is not measured in the layout")
    return faults


def main():
    parser = argparse.ArgumentParser(description="bus plan tables against the routed layout and sign-off timing")
    parser.add_argument("--facts", required=True, help="table written by check_bus_plan.tcl")
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--document", required=True, help="bus plan document (reStructuredText)")
    parser.add_argument("--slack-tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--print", action="store_true", help="print the measured tables")
    arguments = parser.parse_args()

    timing_path = os.path.join(arguments.signoff, "timing", arguments.mode, arguments.corner, "sta.tsv")
    report_path = os.path.join(arguments.signoff, "report.json")
    faults = []
    try:
        for path in (arguments.facts, timing_path):
            if not os.path.isfile(path):
                raise Unparsed(f"no {path}")
        facts = read_facts(arguments.facts)
        timing, worst = read_timing(timing_path)
        if os.path.isfile(report_path):
            faults += same_layout(facts, report_path)
        elif arguments.print:
            faults.append(f"no {report_path}, so the run's layout is unknown")
        else:
            raise Unparsed(f"no {report_path}")
        if not os.path.isfile(arguments.document) and not arguments.print:
            raise Unparsed(f"no {arguments.document}")
        try:
            rows = read_document(arguments.document)
        except (OSError, Unparsed) as error:
            if not arguments.print:
                raise
            faults.append(str(error))
            rows = {}
        if arguments.print:
            print_tables(facts, timing, rows)
        faults += judge(facts, timing, rows, arguments.slack_tolerance)
    except (OSError, Unparsed) as error:
        print(f"{PREFIX} FAIL {error}")
        return 1

    print(f"{PREFIX} {len(facts['stages'])} stages of {facts['layout']['def'][0]}, timing of {timing_path} "
          f"(worst setup slack {worst:.3f} ns)")
    for fault in faults:
        print(f"{PREFIX} FAIL {fault}")
    if faults:
        print(f"{PREFIX} FAIL ({len(faults)} faults)")
        return 1
    print(f"{PREFIX} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
