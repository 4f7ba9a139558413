import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, f"{name}.lef") for name in os.environ["IMAGE_MACROS"].split()]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)

# CONGESTION MARKERS
# IMAGE_MARKERS names a global routing congestion report. Each overflowing gcell is drawn in red
# over the layout.
if os.environ.get("IMAGE_MARKERS"):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    markers = layout.layer(999, 0)
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(os.environ["IMAGE_MARKERS"]) as report:
        for match in pattern.finditer(report.read()):
            top.shapes(markers).insert(db.DBox(*map(float, match.groups())))
    properties = lay.LayerPropertiesNode()
    properties.source = "999/0@1"
    properties.fill_color = 0xe02020
    properties.frame_color = 0xe02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1200, 1140)
