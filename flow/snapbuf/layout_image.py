import sys
import klayout.db as db
import klayout.lay as lay

# LAYOUT PICTURE
# Reads the boxes that layout_image.tcl wrote and draws each group in its
# own colour. Arguments: the box file and the picture.
boxes, picture = sys.argv[1:3]
colours = {
    "partition": 0xb0b0b0,
    "south": 0x2060d0,
    "lane": 0x20a0a0,
    "trigger": 0xd08020,
    "chain": 0x30a030,
    "north": 0xc02020,
    "other": 0x606060,
    "pin": 0x000000,
    "bump": 0x8040c0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("snapbuf")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
outline = layout.layer(100, 0)
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        top.shapes(outline if kind == "die" else layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "snapbuf"

for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 1400)
