# ----------------------------------------------------------------------
# picture.py            Spares in use and rerouted nets on the ECO top
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, cell_file, def_file, net_file, whole_png, close_png = sys.argv[1:8]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()


def read_boxes(path, layer):
    boxes = []
    for line in open(path):
        x0, y0, x1, y1 = (float(value) for value in line.split())
        boxes.append(db.DBox(x0, y0, x1, y1))
        top.shapes(layer).insert(boxes[-1])
    return boxes


# The wire segments of the rerouted nets, from their routing in the DEF
WIDTHS = {"met1": 0.14, "met2": 0.14, "met3": 0.3}


def read_wires(path, names, layer):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = []
    for entry in re.finditer(r"\n\s*- (\S+) (.*?);", nets, re.S):
        if entry.group(1) not in names:
            continue
        names.discard(entry.group(1))
        for segment in re.finditer(r"(met[1-3]) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", entry.group(2)):
            layer_name, x0, y0, x1, y1 = segment.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            start = db.DPoint(int(x0) / units, int(y0) / units)
            end = db.DPoint(int(x1) / units, int(y1) / units)
            half = WIDTHS[layer_name] / 2
            box = db.DBox(start, end).enlarged(half, half)
            wires.append(box)
            top.shapes(layer).insert(box)
    if names:
        sys.exit(f"picture: no routing in the DEF for {sorted(names)[:3]}")
    return wires


# Spares in use filled in red, the rerouted wires drawn in cyan
cells = read_boxes(cell_file, layout.layer(db.LayerInfo(255, 0, "spares_used")))
wanted = {line.strip() for line in open(net_file) if line.strip()}
wires = read_wires(def_file, wanted, layout.layer(db.LayerInfo(255, 2, "eco_wires")))
if not cells or not wires:
    sys.exit("picture: no spare in use or no rerouted wire listed")
around = cells[0]
for box in cells[1:] + wires:
    around = around + box

# A frame round the change, which the whole top's picture shows
frame = layout.layer(db.LayerInfo(255, 1, "eco_frame"))
ring = around.enlarged(30.0, 30.0)
points = [db.DPoint(ring.left, ring.bottom), db.DPoint(ring.right, ring.bottom), db.DPoint(ring.right, ring.top),
          db.DPoint(ring.left, ring.top), db.DPoint(ring.left, ring.bottom)]
top.shapes(frame).insert(db.DPath(points, 8.0))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(lyp)

# Supplies and fill take the eye off the change: only cells, the lower
# metals and the markers are drawn
shown = {(235, 4), (64, 20), (67, 20), (68, 20), (69, 20)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()

for source, fill, frame_color, dither in (("255/2@1", 0x00ffff, 0x00ffff, 0), ("255/0@1", 0xff2020, 0xffff00, 0),
                                          ("255/1@1", 0xffff00, 0xffff00, 0)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = dither
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.zoom_box(top.dbbox())
view.save_image(whole_png, 800, 534)

margin = 40.0
view.zoom_box(around.enlarged(margin, margin))
view.save_image(close_png, 800, 600)
