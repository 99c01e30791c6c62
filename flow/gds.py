import os
import sys

import pya

# Streams the routed DEF into GDS with the kit's cell layouts. The LEFs are
# named here with full paths, because a technology file finds them relative
# to the DEF and then drops the vias with no more than a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds_files.split():
    layout.read(file)
kit_cells = {cell.name for cell in layout.each_cell()}

# A hardened block's GDS holds its own copies of the kit cells and of vias
# whose names can clash with the top's. It is read with clashing cells
# renamed, its kit cells are pointed back at the kit's, and its contents go
# into the block's cell of the top.
rename = pya.LoadLayoutOptions()
rename.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.RenameCell
for block, file in zip(blocks.split(), block_gds_files.split()):
    before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(file, rename)
    loaded = [cell for cell in layout.each_cell() if cell.cell_index() not in before]
    target = layout.cell(block)
    for cell in loaded + [target]:
        for inst in cell.each_inst():
            name = inst.cell.name
            base = name.split("$")[0]
            if name != base and base in kit_cells:
                inst.cell_index = layout.cell(base).cell_index()

    # The block's cell from the abstract is filled in place when the reader
    # takes it for a placeholder, and renamed otherwise.
    source = [cell for cell in loaded if cell.name.split("$")[0] == block and cell.name != block]
    if len(source) > 1:
        print(f"{file} holds {len(source)} cells named {block}")
        sys.exit(1)
    if source:
        target.copy_shapes(source[0])
        target.copy_instances(source[0])
    if target.is_empty():
        print(f"{file} gave {block} no layout")
        sys.exit(1)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the kit, and a black box has none of its own,
# so they stay empty.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram") and cell.name not in black_boxes.split():
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
result.write(out_file)
sys.exit(1 if errors else 0)
