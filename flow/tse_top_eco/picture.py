# ----------------------------------------------------------------------
# picture.py            ECO cells marked on the release 1.1 top
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, boxes_file, whole_png, close_png = sys.argv[1:6]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# The ECO's cells, filled on a layer of their own
marker = layout.layer(db.LayerInfo(255, 0, "eco_cells"))
boxes = []
for line in open(boxes_file):
    x0, y0, x1, y1 = (float(value) for value in line.split())
    boxes.append(db.DBox(x0, y0, x1, y1))
    top.shapes(marker).insert(db.DBox(x0, y0, x1, y1))
if not boxes:
    sys.exit("picture: no ECO cell listed")
around = boxes[0]
for box in boxes[1:]:
    around = around + box

# A frame round them, which the whole top's picture shows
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

# Supplies and fill take the eye off the cells: only cells, the lower
# metals and the markers are drawn
shown = {(235, 4), (64, 20), (67, 20), (68, 20), (69, 20), (255, 0), (255, 1)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    visible = (properties.source_layer, properties.source_datatype) in shown
    properties.visible = visible
    view.set_layer_properties(iterator, properties)
    iterator.next()
properties = lay.LayerProperties()
properties.source = "255/0@1"
properties.fill_color = 0xff2020
properties.frame_color = 0xffff00
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
properties = lay.LayerProperties()
properties.source = "255/1@1"
properties.fill_color = 0xffff00
properties.frame_color = 0xffff00
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.zoom_box(top.dbbox())
view.save_image(whole_png, 800, 534)

margin = 40.0
view.zoom_box(around.enlarged(margin, margin))
view.save_image(close_png, 800, 600)
