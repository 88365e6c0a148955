# ----------------------------------------------------------------------
# spare_picture.py      Spare clusters and their reach on a level's layout
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, boxes_file, reach, width, png = sys.argv[1:7]
reach = float(reach)
width = int(width)

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Each cluster filled, framed so that it shows at the whole level's
# scale, and the diamond of its Manhattan reach
cluster_layer = layout.layer(db.LayerInfo(255, 0, "spare_clusters"))
frame_layer = layout.layer(db.LayerInfo(255, 1, "spare_frames"))
reach_layer = layout.layer(db.LayerInfo(255, 2, "spare_reach"))
die = top.dbbox()
frame_width = max(die.width(), die.height()) / 250.0
count = 0
for line in open(boxes_file):
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"spare_picture: unread line in {boxes_file}: {line.strip()}")
    left, bottom, right, top_edge = (float(value) for value in fields[1:])
    box = db.DBox(left, bottom, right, top_edge)
    top.shapes(cluster_layer).insert(box)
    ring = box.enlarged(4 * frame_width, 4 * frame_width)
    corners = [db.DPoint(ring.left, ring.bottom), db.DPoint(ring.right, ring.bottom),
               db.DPoint(ring.right, ring.top), db.DPoint(ring.left, ring.top), db.DPoint(ring.left, ring.bottom)]
    top.shapes(frame_layer).insert(db.DPath(corners, frame_width))
    centre = box.center()
    diamond = [db.DPoint(centre.x + reach, centre.y), db.DPoint(centre.x, centre.y + reach),
               db.DPoint(centre.x - reach, centre.y), db.DPoint(centre.x, centre.y - reach),
               db.DPoint(centre.x + reach, centre.y)]
    top.shapes(reach_layer).insert(db.DPath(diamond, frame_width / 3))
    count += 1
if not count:
    sys.exit(f"spare_picture: no cluster in {boxes_file}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(lyp)

# Cell and macro outlines only, in grey, so that the clusters stand out
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    outline = (properties.source_layer, properties.source_datatype) == (235, 4)
    properties.visible = outline
    if outline:
        properties.fill_color = 0x404040
        properties.frame_color = 0x808080
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
for source, colour in (("255/2@1", 0x2060a0), ("255/0@1", 0xff2020), ("255/1@1", 0xffff00)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.zoom_box(die)
view.save_image(png, width, int(round(width * die.height() / die.width())))
print(f"spare_picture: {count} clusters drawn in {png}")
