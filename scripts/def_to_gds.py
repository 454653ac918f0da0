# GDS of the routed layout

import os
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1:4]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
tech_file = os.environ["GDS_TECH"]

# Read the DEF with the technology's layer map
# The LEF paths are given in full, because the technology's own list counts
# from the DEF's folder.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"def_to_gds: no cell {top} in {def_file}")
print(f"def_to_gds: read {def_file}, {layout.cells()} cells")

# Draw metal under every pin shape of the block
# The DEF's pins come out on the pin datatype only, and the router's wires end
# at their access points, up to 0.3 um inside the die edge. A chip wire that
# ends at the edge must find drawn metal there, so each pin shape is copied
# to the drawing datatype of its layer. The label stays on the label datatype.
pin_datatype = 16
drawing_datatype = 20
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != pin_datatype or info.layer not in range(68, 73):
        continue
    pins = top_cell.shapes(layer_index)
    drawing = top_cell.shapes(layout.layer(info.layer, drawing_datatype))
    for shape in pins.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            drawing.insert(shape)
            copied += 1
print(f"def_to_gds: copied {copied} pin shapes to the drawing datatype")

# Empty the LEF abstracts, so that the drawn cells take their place
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)

# Merge the drawn cells
for path in cell_gds:
    layout.read(path)
    print(f"def_to_gds: merged {path}")

# Stop on a cell that has no drawing
empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    sys.exit(f"def_to_gds: {len(empty)} cells have no layout, first {empty[:5]}")

# Keep only the design's tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
layout.write(gds_file)
print(f"def_to_gds: wrote {gds_file}")
