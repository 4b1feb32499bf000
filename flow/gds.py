# Run as: klayout -b -r flow/gds.py -rd tech=LYT -rd map=MAP -rd lefs="TECH.lef CELLS.lef" -rd cells="A.gds B.gds" -rd layout_def=IN.def -rd out=OUT.gds
# The DEF is read with the kit's own layer map, so that pins and labels land on the layers that the
# decks read, and every cell takes its layout from the kit's GDS.
import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF and map relative to the DEF, so both are given in full here.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
if map:
    config.map_file = os.path.abspath(map)

cell_layouts = []
for path in cells.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)

top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"expected one top cell, found {[cell.name for cell in top]}")

# every cell must have come from the kit's layouts
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top[0].cell_index()]
if empty:
    raise SystemExit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(out)
print(f"wrote {out}: top {top[0].name}, {layout.cells()} cells")
