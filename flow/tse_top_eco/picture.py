# ----------------------------------------------------------------------
# picture.py            Spares in use and rerouted nets on the ECO top
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, cell_file, net_file, whole_png, close_png = sys.argv[1:7]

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


# Spares in use filled in red, the rerouted wires drawn in cyan
cells = read_boxes(cell_file, layout.layer(db.LayerInfo(255, 0, "spares_used")))
wires = read_boxes(net_file, layout.layer(db.LayerInfo(255, 2, "eco_wires")))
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
