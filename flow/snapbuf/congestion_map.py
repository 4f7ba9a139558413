import sys
import klayout.db as db
import klayout.lay as lay

# CONGESTION MAP
# Arguments: the gcell usage that congestion.tcl wrote, the placement boxes
# and the picture. A gcell shows the fuller of its two directions, and
# colours step at 25, 50, 75, 90 and 100% of capacity. The partitions are
# drawn grey, since GRT counts their blocked layers as used.
usage, boxes, picture = sys.argv[1:4]
bands = [(0.25, 0xd8e8f8), (0.50, 0x80c080), (0.75, 0xf0d040), (0.90, 0xf08030), (1.00, 0xe03020), (float("inf"), 0x800000)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
outline = layout.layer(100, 0)
partition_layer = layout.layer(99, 0)
partitions = []
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        if kind == "die":
            top.shapes(outline).insert(db.Box(*map(int, corners)))
        elif kind == "partition":
            partitions.append(db.Box(*map(int, corners)))
            top.shapes(partition_layer).insert(partitions[-1])

worst = 0.0
with open(usage) as source:
    for line in source:
        x0, y0, x1, y1, *sums = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if any(partition.contains(box.center()) for partition in partitions):
            continue
        used_h, usable_h, used_v, usable_v = map(float, sums)
        value = max(used_h / usable_h if usable_h else 0.0, used_v / usable_v if usable_v else 0.0)
        worst = max(worst, value)
        band = next(index for index, (limit, _) in enumerate(bands) if value <= limit)
        top.shapes(band_layers[band]).insert(box)
print(f"worst gcell outside the partitions at {100 * worst:.0f}% of capacity")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
for number, (_, colour) in enumerate(bands):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "99/0@1"
properties.fill_color = 0xc0c0c0
properties.frame_color = 0x000000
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
