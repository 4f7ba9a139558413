import re
import sys

import klayout.lay as lay

# ROUTED LAYOUT PICTURE
# Arguments: the final GDS, the kit's layer properties and the picture. Only
# the drawing layers of M2 to M7 are shown, since the kit's properties draw
# the cell boundary over everything else, and the supply straps that fill M8
# and M9 hide the routing below them.
gds, properties, picture = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

shown = re.compile(r"^\d+\s*/\s*0\s+M[2-7] drawing$")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = bool(shown.match(node.name.strip()))
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
box = view.box()
width = 900
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
