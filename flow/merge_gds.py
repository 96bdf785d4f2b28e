# ------------------------------------------------------------------------------
# merge_gds.py: final DEF and the cells' layouts into one GDS
# ------------------------------------------------------------------------------

# Run as klayout -zz -r merge_gds.py with -rd design_def, output_gds,
# lef_files, cell_gds (lists split at spaces), empty_cells (a regular
# expression), tech_file and top_cell.

import re
import sys

import pya

names = {name: globals()[name] for name in
         ("design_def", "output_gds", "lef_files", "cell_gds", "empty_cells", "tech_file", "top_cell")}

# ------------------------------------------------------------------------------
# DEF with the LEF views, by the technology's layer map
# ------------------------------------------------------------------------------

# The LEF files are named in full, since the technology file finds its own
# relative to the DEF and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(names["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = names["lef_files"].split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(names["design_def"], options)
top = layout.cell(names["top_cell"])
if top is None:
    sys.exit(f"merge_gds: no cell {names['top_cell']} in {names['design_def']}")

# ------------------------------------------------------------------------------
# Cells from their own layouts
# ------------------------------------------------------------------------------

# Every LEF macro that the DEF places is replaced by its drawn layout. Those
# that match the empty pattern (the SRAMs, which have no layout in the kit)
# keep no shapes at all. Via cells stay as the DEF reader made them.
macros = set()
for path in names["lef_files"].split():
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macros.add(match.group(1))

library = pya.Layout()
for path in names["cell_gds"].split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

empty = re.compile(names["empty_cells"])
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if cell.name in drawn:
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif not empty.fullmatch(cell.name):
        missing.append(cell.name)

if missing:
    sys.exit(f"merge_gds: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

# ------------------------------------------------------------------------------
# Pins as drawn metal
# ------------------------------------------------------------------------------

# The DEF's pins come in on the pin purpose alone (datatype 251). A copy on
# the drawing purpose (datatype 0) makes them metal, so that wires from
# outside meet them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

layout.write(names["output_gds"])
print(f"merge_gds: {names['output_gds']} written, {replaced} cells drawn, {copied} pin shapes copied to drawing")
