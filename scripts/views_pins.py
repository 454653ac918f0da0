# Pins of the hand-off GDS

import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]

# GDS layers of the routing metals, and the datatypes of drawn metal, pin
# shapes and labels
metal_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
drawing_datatype = 20
pin_datatype = 16
label_datatype = 5

faults = []


def fault(pin, text):
    faults.append(pin)
    print(f"views_pins: FAIL {pin} {text}")


# Read the abstract's outline and signal pins
# A pin is a list of (layer, rectangle) in microns. Any statement inside a
# port other than a layer and a rectangle leaves the pin unread.
print(f"views_pins: reading {lef_file}")
macro = None
size = None
origin = (0.0, 0.0)
pins = {}
unread = set()
pin = None
in_port = False
layer = None
for number, line in enumerate(open(lef_file), 1):
    words = line.split("#")[0].replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "MACRO" and macro is None:
        macro = words[1]
    elif keyword == "SIZE" and pin is None:
        size = (float(words[1]), float(words[3]))
    elif keyword == "ORIGIN" and pin is None:
        origin = (float(words[1]), float(words[2]))
    elif keyword == "PIN":
        pin = words[1]
        pins[pin] = {"use": "SIGNAL", "shapes": []}
    elif pin is None:
        continue
    elif keyword == "USE" and not in_port:
        pins[pin]["use"] = words[1]
    elif keyword == "PORT":
        in_port = True
        layer = None
    elif in_port and keyword == "LAYER":
        layer = words[1]
    elif in_port and keyword == "RECT" and layer is not None:
        try:
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
        except ValueError:
            unread.add(pin)
            print(f"views_pins: line {number} of {lef_file}: cannot read {line.strip()}")
            continue
        pins[pin]["shapes"].append((layer, db.DBox(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])))
    elif in_port and keyword == "END":
        in_port = False
    elif in_port:
        unread.add(pin)
        print(f"views_pins: line {number} of {lef_file}: cannot read {line.strip()}")
    elif keyword == "END" and len(words) > 1 and words[1] == pin:
        pin = None

if macro is None or size is None:
    print(f"views_pins: FAIL {lef_file} has no macro outline")
    sys.exit(1)
die = db.DBox(origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
print(f"views_pins: macro {macro}, {die.width():.2f} x {die.height():.2f} um, {len(signal_pins)} signal pins")
if not signal_pins:
    print(f"views_pins: FAIL no signal pins in {lef_file}")
    sys.exit(1)

# Read the GDS
print(f"views_pins: reading {gds_file}")
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro:
    print(f"views_pins: FAIL {gds_file} has the top cells {[cell.name for cell in tops]}, not {macro} alone")
    sys.exit(1)
top = tops[0]
die_box = die.to_itype(layout.dbu)
if not top.bbox().inside(die_box):
    fault(macro, f"GDS extent {top.dbbox()} lies outside the abstract's outline {die}")


def layer_index(layer_name, datatype):
    return layout.find_layer(metal_layers[layer_name], datatype)


# Take the top cell's own shapes of a layer that touch a box
def top_region(index, box):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    shapes.max_depth = 0
    return db.Region(shapes)


# Check every signal pin's shapes
for name, pin in signal_pins.items():
    if name in unread:
        fault(name, "has a port that cannot be read")
        continue
    if not pin["shapes"]:
        fault(name, "has no rectangle in the abstract")
        continue
    for layer_name, rectangle in pin["shapes"]:
        if layer_name not in metal_layers:
            fault(name, f"is on {layer_name}, which is not a routing metal")
            continue
        box = rectangle.to_itype(layout.dbu)
        pin_region = db.Region(box)

        # Find the die edge that the pin rectangle lies on
        edges = {
            "west": box.left == die_box.left,
            "south": box.bottom == die_box.bottom,
            "east": box.right == die_box.right,
            "north": box.top == die_box.top,
        }
        sides = [side for side, touches in edges.items() if touches]
        if not sides:
            fault(name, f"rectangle {rectangle} on {layer_name} does not reach the die edge in the abstract")
            continue

        # Drawn metal must cover the rectangle from the edge inwards
        drawn = top_region(layer_index(layer_name, drawing_datatype), box)
        drawn.merge()
        inside = drawn & pin_region
        if inside.is_empty():
            fault(name, f"has no drawn {layer_name} on its pin rectangle")
        else:
            reach = inside.bbox()
            gaps = {
                "west": reach.left - box.left,
                "south": reach.bottom - box.bottom,
                "east": box.right - reach.right,
                "north": box.top - reach.top,
            }
            gap = min(gaps[side] for side in sides) * layout.dbu
            uncovered = pin_region - drawn
            if gap > 0:
                fault(name, f"drawn {layer_name} stops {gap:.3f} um inside the die edge")
            elif not uncovered.is_empty():
                fault(name, f"drawn {layer_name} leaves {uncovered.area() * layout.dbu ** 2:.4f} um2 of the pin rectangle bare")

        # A pin shape must cover the rectangle
        pin_shapes = top_region(layer_index(layer_name, pin_datatype), box)
        if not (pin_region - pin_shapes).is_empty():
            fault(name, f"has no {layer_name} pin shape over its whole rectangle")

        # A label with the pin's name must lie inside the rectangle
        index = layer_index(layer_name, label_datatype)
        labels = [] if index is None else [
            shape for shape in top.shapes(index).each_touching(box)
            if shape.is_text() and shape.text_string == name and box.contains(shape.text_trans.disp)
        ]
        if not labels:
            fault(name, f"has no {layer_name} label inside its pin rectangle")

# Summarize
failed = len(set(faults))
if faults:
    print(f"views_pins: FAIL {failed} of {len(signal_pins)} signal pins")
    sys.exit(1)
print(f"views_pins: PASS {len(signal_pins)} signal pins with drawn metal to the die edge, pin shapes and labels")
