# Streams the final DEF to GDS with the reduced layer map, merging the cell layouts
# klayout -zz -r scripts/stream_gds.py -rd source_def=X.def -rd lyt=build/kit/asap7.lyt -rd cells="A.gds B.gds" -rd top=NAME -rd out=X.gds

import sys
import pya

technology = pya.Technology.create_technology("smiltene_stream")
technology.load(lyt)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(source_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"ERROR: {source_def} has no cell {top}")
    sys.exit(1)

# The DEF reader makes each cell from its LEF view. Those views are emptied
# and the cells' own layouts read in their place. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# The SRAM macros have no layout in the kit, so only they may stay empty.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
stream.write(out)
print(f"wrote {out} with {stream.cells()} cells")
