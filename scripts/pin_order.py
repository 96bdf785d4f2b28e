#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_order.py: egress and forwarded-time pin order on the notch
# ------------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import textwrap

PREFIXES = ("eg_", "time_out")
CHECK = "check-pin-order"

# Largest distance, in um, of a pin centre from the wall it stands on
WALL_REACH = 1.0

# Matches in um, the DEF's grid being 0.001 um
TOLERANCE = 0.0005

BEGIN_MARK = ".. pin-order table begin"
END_MARK = ".. pin-order table end"

# DEF orientation as the image of a pin shape's offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class OrderError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins_text = []
    in_pins = False
    try:
        with open(path) as handle:
            for line in handle:
                if in_pins:
                    if line.startswith("END PINS"):
                        break
                    pins_text.append(line)
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif line.startswith("PINS "):
                    in_pins = True
    except OSError as error:
        raise OrderError(f"cannot read {path}: {error.strerror}")
    if units is None or die is None or not pins_text:
        raise OrderError(f"{path} lacks its UNITS, DIEAREA or PINS section")
    return units, die, " ".join(pins_text)


def notch(die, units):
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) != 6 or len(inner) != 1:
        raise OrderError(f"the die is not an L with one inner corner: {die}")
    return inner[0][0] / units, inner[0][1] / units, width / units, height / units


def pin_centres(pins_text, units):
    centres = {}
    for statement in pins_text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or not words[1].startswith(PREFIXES):
            continue
        name = words[1]
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if len(shapes) != 1 or len(places) != 1:
            raise OrderError(f"{name} has {len(shapes)} shapes and {len(places)} placements, not one of each")
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in corners)
        px, py, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise OrderError(f"{name} has the unknown orientation {orientation}")
        dx, dy = ORIENTATIONS[orientation]((x0 + x1) / 2, (y0 + y1) / 2)
        centres[name] = (layer, (int(px) + dx) / units, (int(py) + dy) / units)
    return centres


# ------------------------------------------------------------------------------
# Order along the walls
# ------------------------------------------------------------------------------

def full_name(row):
    return f"{row['pin']}[{row['bit']}]" if row["bit"] else row["pin"]


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), match.group(2)) if match else (name, "")


def wall_of(x, y, inner_x, inner_y, width, height):
    walls = []
    if inner_y - WALL_REACH <= y <= inner_y and inner_x <= x <= width:
        walls.append("south")
    if inner_x - WALL_REACH <= x <= inner_x and inner_y <= y <= height:
        walls.append("west")
    return walls[0] if len(walls) == 1 else None


def pin_order(def_path):
    units, die, pins_text = read_def(def_path)
    inner_x, inner_y, width, height = notch(die, units)
    centres = pin_centres(pins_text, units)
    if not centres:
        raise OrderError(f"{def_path} has no eg_* or time_out* pins")

    rows = []
    faults = []
    for name, (layer, x, y) in centres.items():
        wall = wall_of(x, y, inner_x, inner_y, width, height)
        if wall is None:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) stands on neither inner wall of the notch")
            continue
        rows.append((wall, x if wall == "south" else y, name, layer, x, y))
    if faults:
        raise OrderError("; ".join(faults))

    # From the inner corner outward along each wall
    rows.sort(key=lambda row: (row[0] != "south", row[1]))
    ordered = []
    counts = {}
    for wall, along, name, layer, x, y in rows:
        counts[wall] = counts.get(wall, 0) + 1
        bus, bit = split_name(name)
        ordered.append({"wall": wall, "order": counts[wall], "pin": bus, "bit": bit, "layer": layer,
                        "along": along, "x": x, "y": y})
    return ordered, (inner_x, inner_y)


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def write_csv(rows, path):
    with open(path, "w") as handle:
        handle.write("wall,order,pin,bit,layer,along_um,x_um,y_um\n")
        for row in rows:
            handle.write(f"{row['wall']},{row['order']},{row['pin']},{row['bit']},{row['layer']},"
                         f"{row['along']:.3f},{row['x']:.3f},{row['y']:.3f}\n")


def table_lines(rows):
    header = ("Wall", "Order", "Pin", "Bit", "Layer", "x (um)", "y (um)")
    cells = [(row["wall"], str(row["order"]), f"``{row['pin']}``", row["bit"] or "\\-", row["layer"],
              f"{row['x']:.3f}", f"{row['y']:.3f}") for row in rows]
    widths = [max(len(line[column]) for line in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells]
    lines.append(rule)
    return lines


def update_document(rows, document, source):
    with open(document) as handle:
        text = handle.read()
    begin = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if begin < 0 or end < begin:
        raise OrderError(f"{document} has no '{BEGIN_MARK}' ... '{END_MARK}' block")
    block = [BEGIN_MARK, ""]
    if source:
        block += [*textwrap.wrap(source, 78), ""]
    block += [*table_lines(rows), ""]
    text = text[:begin] + "\n".join(block) + "\n" + text[end:]
    with open(document, "w") as handle:
        handle.write(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Check of a document's table
# ------------------------------------------------------------------------------

def document_rows(document):
    try:
        with open(document) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise OrderError(f"cannot read {document}: {error.strerror}")
    marks = [index for index, line in enumerate(lines) if line.strip() in (BEGIN_MARK, END_MARK)]
    if len(marks) != 2 or lines[marks[0]].strip() != BEGIN_MARK:
        raise OrderError(f"{document} has no single '{BEGIN_MARK}' ... '{END_MARK}' block")
    block = lines[marks[0] + 1:marks[1]]
    rules = [index for index, line in enumerate(block) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(rules) != 3:
        raise OrderError(f"the block in {document} holds no table of one header")
    rows = []
    for line in block[rules[1] + 1:rules[2]]:
        words = line.split()
        if len(words) != 7:
            raise OrderError(f"row '{line.strip()}' in {document} has {len(words)} cells, not 7")
        wall, order, pin, bit, layer, x, y = words
        try:
            rows.append({"wall": wall, "order": int(order), "pin": pin.strip("`"),
                         "bit": "" if bit == "\\-" else bit, "layer": layer, "x": float(x), "y": float(y)})
        except ValueError:
            raise OrderError(f"row '{line.strip()}' in {document} has a number that does not read")
    return rows


def compare(table, layout):
    faults = []
    layout_names = {(row["pin"], row["bit"]) for row in layout}
    table_names = {(row["pin"], row["bit"]) for row in table}
    for pin, bit in sorted(layout_names - table_names):
        faults.append(f"{full_name({'pin': pin, 'bit': bit})} is in the DEF and not in the table")
    for pin, bit in sorted(table_names - layout_names):
        faults.append(f"{full_name({'pin': pin, 'bit': bit})} is in the table and not in the DEF")
    if len(table) != len(table_names):
        faults.append("the table lists a pin twice")

    for expected, found in zip(layout, table):
        place = f"{expected['wall']} wall, order {expected['order']}"
        expected_name = full_name(expected)
        found_name = full_name(found)
        if (found["wall"], found["order"]) != (expected["wall"], expected["order"]):
            faults.append(f"{place}: the table's row reads {found['wall']} wall, order {found['order']}")
        if found_name != expected_name:
            faults.append(f"{place}: the table has {found_name}, the DEF {expected_name}")
        if found["layer"] != expected["layer"]:
            faults.append(f"{place}: {found_name} is on {found['layer']} in the table, {expected['layer']} in the DEF")
        if abs(found["x"] - expected["x"]) > TOLERANCE or abs(found["y"] - expected["y"]) > TOLERANCE:
            faults.append(f"{place}: the table puts {found_name} at ({found['x']:.3f}, {found['y']:.3f}), "
                          f"the DEF at ({expected['x']:.3f}, {expected['y']:.3f})")
    return faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="order of the egress and forwarded-time pins along the notch")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--csv", help="write the order as CSV")
    parser.add_argument("--update", metavar="DOCUMENT", help="rewrite the table block of an .rst file")
    parser.add_argument("--source", default="", help="sentence placed above the table, naming the run")
    parser.add_argument("--check", metavar="DOCUMENT", help="hold an .rst file's table to the DEF")
    arguments = parser.parse_args()
    if not (arguments.csv or arguments.update or arguments.check):
        parser.error("give --csv, --update or --check")

    try:
        rows, corner = pin_order(arguments.def_file)
        if arguments.csv:
            write_csv(rows, arguments.csv)
            print(f"pin_order: {len(rows)} pins written to {arguments.csv}")
        if arguments.update:
            source = arguments.source.replace("{sha256}", sha256(arguments.def_file)[:16])
            update_document(rows, arguments.update, source)
            print(f"pin_order: table of {len(rows)} pins written into {arguments.update}")
        if arguments.check:
            faults = compare(document_rows(arguments.check), rows)
            for fault in faults:
                print(f"{CHECK}: FAIL: {fault}")
            if faults:
                print(f"{CHECK}: FAIL ({len(faults)} mismatches between {arguments.check} and {arguments.def_file})")
                return 1
            walls = {wall: sum(1 for row in rows if row["wall"] == wall) for wall in ("south", "west")}
            print(f"{CHECK}: PASS: {len(rows)} pins ({walls['south']} on the south wall, {walls['west']} on the west "
                  f"wall, inner corner at {corner[0]:.3f}, {corner[1]:.3f}) match {arguments.check}")
    except OrderError as error:
        print(f"{CHECK}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
