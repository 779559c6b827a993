# GDS stream

import re
import sys

import pya

# Read the routed DEF with every LEF by absolute path
# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with a warning only, so the list is given here in full.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print(f"gds: read {def_file}")

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)
    print(f"gds: merged {name}")

# Copy the design's tree alone
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell without layout, unless it is a macro that the kit ships none for
allowed = re.compile(allow_empty)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {design}")
        errors += 1

# Count the pin shapes by layer and datatype
pins = {}
for index in output.layer_indexes():
    info = output.get_info(index)
    count = top.shapes(index).size()
    if info.datatype == 251 and count:
        pins[f"{info.layer}/{info.datatype}"] = count
print(f"gds: pin shapes in {design}: {pins}")
if not pins:
    print("gds: ERROR no pin shapes on datatype 251")
    errors += 1

if errors:
    sys.exit(1)
output.write(out_file)
print(f"gds: wrote {out_file}")
