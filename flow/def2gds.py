import re
import sys

import pya

# KLayout gives tech, def_file, gds_files, out_file, top and allow_empty as globals (-rd).
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# DESIGN FROM DEF
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"def2gds: no cell {top} in {def_file}")

# A cell of the LEF files comes in as a ghost cell that waits for its layout. One missing from them comes
# in as an empty stand-in instead, and its flipped copies land a row off.
stand_ins = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA") and not cell.is_ghost_cell()]
if stand_ins:
    raise RuntimeError(f"def2gds: cells missing from the LEF files: {' '.join(sorted(stand_ins)[:20])}")

# The LEF views of the cells are dropped, so that the cells' own layouts take their place. Vias of the
# DEF keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# CELL LAYOUTS
for gds in gds_files.split():
    layout.read(gds)

# Cells that stay empty have no layout of their own; only the SRAM stand-ins may.
children = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA")]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    raise RuntimeError(f"def2gds: cells without a layout: {' '.join(sorted(missing)[:20])}")

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out_file)
print(f"def2gds: wrote {out_file}, {len(empty)} empty cells")
