import sys

import klayout.lay as lay

# ROUTED LAYOUT PICTURE
# Arguments: the final GDS, the kit's layer properties and the picture. The
# partitions are abstracts until their GDS is merged, so only the top's own
# cells and wires show.
gds, properties, picture = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 1400)
