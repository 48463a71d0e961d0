"""Check that the block's GDS holds both SRAM layouts, cell for cell as the kit ships them.

Usage: gds_check.py BLOCK.gds KIT_GDS_DIR
"""
import os
import sys

import klayout.db as db

SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")


def census(layout, name):
    index = layout.cell_by_name(name)
    if index is None:
        return None
    cell = layout.cell(index)
    cells = [cell.cell_index()] + list(cell.called_cells())
    return {layout.cell(c).name: sum(layout.cell(c).shapes(layer).size() for layer in layout.layer_indexes())
            for c in cells}


block_path, kit_dir = sys.argv[1:3]
block = db.Layout()
block.read(block_path)
failures = []
tops = [cell.name for cell in block.top_cells()]
if tops != ["lens_deconv"]:
    failures.append(f"top cells {tops}")

# Both SRAM files define the same leaf cells, so the merge can hold them with their shapes twice.
# The check asks for every kit cell with at least the kit's shapes.
for name in SRAMS:
    kit = db.Layout()
    kit.read(os.path.join(kit_dir, name + ".gds"))
    wanted = census(kit, name)
    found = census(block, name)
    if found is None:
        failures.append(f"{name} is missing")
        continue
    short = [cell for cell, shapes in wanted.items() if found.get(cell, 0) < shapes]
    if short or not sum(found.values()):
        failures.append(f"{name}: {len(short)} of {len(wanted)} cells missing or with fewer shapes than the kit's, for example {short[:3]}")
        continue
    print(f"gds_check: {name}: {len(wanted)} cells, {sum(found.values())} shapes")

if failures:
    for failure in failures:
        print(f"gds_check: {block_path}: {failure}")
    sys.exit(1)
