# ============================================================================
# finish_stream.py
# GDS of the final layout, streamed with KLayout
# ============================================================================

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology file's own LEF entries count from the DEF's folder, and a
# DEF read with a missing LEF loses its vias with only a warning. Every
# LEF is therefore named by its full path here.
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from the LEFs are outlines only; the kit's GDS libraries fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
placeholder = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1

vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("ERROR the layout holds no via cells")
    errors += 1

if errors:
    sys.exit(1)

# The output goes to a temporary name, whose suffix tells KLayout nothing
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
stream.write(out_file, save_options)
print(f"Wrote {out_file} with {stream.cells()} cells")
