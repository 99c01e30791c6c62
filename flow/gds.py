import sys

import pya

# Streams the routed DEF into GDS with the kit's cell layouts. The LEFs are
# named here with full paths, because a technology file finds them relative
# to the DEF and then drops the vias with no more than a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds_files.split():
    layout.read(file)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the kit, so they stay empty.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
result.write(out_file)
sys.exit(1 if errors else 0)
