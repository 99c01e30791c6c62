import sys

import klayout.db as db

top_file, slice_file = sys.argv[1:3]
problems = []


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def instance_count(cell, name):
    return sum(1 for inst in cell.each_inst() if inst.cell.name == name)


# TOP LEVEL
top = load(top_file)
names = [cell.name for cell in top.top_cells()]
if names != ["sorell_cmm"]:
    problems.append(f"{top_file}: top cells {names}, expected sorell_cmm alone")
chip = top.cell("sorell_cmm")
merged = top.cell("cmm_slice")
phy = top.cell("cmm_rx_phy")
if chip is None or merged is None or phy is None:
    problems.append(f"{top_file}: sorell_cmm, cmm_slice or cmm_rx_phy is missing")
else:
    slices = instance_count(chip, "cmm_slice")
    print(f"sorell_cmm: {slices} cmm_slice instances, {instance_count(chip, 'cmm_rx_phy')} cmm_rx_phy instance")
    if slices != 8:
        problems.append(f"{top_file}: {slices} cmm_slice instances, expected 8")
    if instance_count(chip, "cmm_rx_phy") != 1:
        problems.append(f"{top_file}: cmm_rx_phy is not placed exactly once")

    # The PHY layout comes from its owners, so its cell must stay an empty
    # frame that their GDS can replace.
    if not phy.is_empty():
        problems.append(f"{top_file}: cmm_rx_phy holds shapes, expected an empty frame")

# MERGED SLICE AGAINST THE SLICE GDS
block = load(slice_file)
own = block.cell("cmm_slice")
if own is None:
    problems.append(f"{slice_file}: no cmm_slice cell")
elif merged is not None:
    inside = shape_counts(top, merged)
    alone = shape_counts(block, own)
    print(f"cmm_slice: {sum(inside.values())} shapes on {len(inside)} layers in the top, "
          f"{sum(alone.values())} in the slice GDS; bounding box {merged.dbbox()}")
    if merged.is_empty() or not inside:
        problems.append(f"{top_file}: cmm_slice is empty")
    if inside != alone:
        problems.append(f"{top_file}: cmm_slice shapes differ from {slice_file}")
    if merged.dbbox() != own.dbbox():
        problems.append(f"{top_file}: cmm_slice box {merged.dbbox()} differs from {own.dbbox()}")
    if merged.child_cells() != own.child_cells():
        problems.append(f"{top_file}: cmm_slice has {merged.child_cells()} child cells, {own.child_cells()} in {slice_file}")

for problem in problems:
    print("FAIL", problem)
print("GDS CHECK", "FAIL" if problems else "PASS")
sys.exit(1 if problems else 0)
