# GDS with one pin's drawn metal cut back from the die edge

import sys

import klayout.db as db

gds_file, pin, depth, out_file = sys.argv[1:5]
depth = float(depth)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
die = top.bbox()

# Find the pin by its label
found = None
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 5:
        continue
    for shape in top.shapes(layer_index).each():
        if shape.is_text() and shape.text_string == pin:
            found = (info.layer, shape.text_trans.disp)
if found is None:
    sys.exit(f"views_pin_cut: no label {pin} in {gds_file}")
layer, position = found

# Take the pin shape under the label
pin_index = layout.find_layer(layer, 16)
pin_boxes = [shape.bbox() for shape in top.shapes(pin_index).each_touching(db.Box(position, position))]
if not pin_boxes:
    sys.exit(f"views_pin_cut: no pin shape under the label {pin}")
box = pin_boxes[0]

# Cut the drawn metal over the strip between the die edge and the depth
cut = round(depth / layout.dbu)
if box.bottom == die.bottom:
    strip = db.Box(box.left, box.bottom, box.right, box.bottom + cut)
elif box.left == die.left:
    strip = db.Box(box.left, box.bottom, box.left + cut, box.top)
elif box.right == die.right:
    strip = db.Box(box.right - cut, box.bottom, box.right, box.top)
else:
    strip = db.Box(box.left, box.top - cut, box.right, box.top)
drawing = top.shapes(layout.find_layer(layer, 20))
touched = list(drawing.each_touching(strip))
kept = db.Region()
for shape in touched:
    kept.insert(shape.polygon)
    drawing.erase(shape)
drawing.insert(kept - db.Region(strip))
print(f"views_pin_cut: {pin} on layer {layer}, {len(touched)} drawn shapes cut back {depth} um from the edge")

layout.write(out_file)
print(f"views_pin_cut: wrote {out_file}")
