#!/usr/bin/env python3
import re
import sys

import klayout.db as db

if len(sys.argv) != 6:
    print("usage: handoff_reserved_lef.py LEF TECH_LEF MAKE_TRACKS_TCL LAYER:AXIS,... OUTPUT_LEF", file=sys.stderr)
    sys.exit(2)
lef_path, tech_path, tracks_path, layer_list, output_path = sys.argv[1:]


def cannot_run(message):
    print(f"HANDOFF RESERVED LEF FAIL cannot run: {message}")
    sys.exit(1)


try:
    lef_lines = open(lef_path).read().split("\n")
    tech_text = open(tech_path).read()
    track_text = open(tracks_path).read()
except OSError as error:
    cannot_run(str(error))

# SLOTS
# Chip routing owns tracks 0, 4, 8 and so on of each layer. Each slot opens a reserved track up to the
# wires of the block's tracks on either side, so the chip's wire there meets the block's shapes at
# the layer's own pitch.
size = next((re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lef_lines if re.match(r"\s*SIZE ", line)), None)
if not size:
    cannot_run(f"{lef_path} has no SIZE")
width, height = float(size[1]), float(size[2])
dbu = 0.001
slots = {}
for entry in layer_list.split(","):
    metal, axis = entry.split(":")
    match = re.search(rf"make_tracks {metal} -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", track_text)
    wire = re.search(rf"^LAYER {metal}\s.*?^\s*WIDTH (\S+) ;", tech_text, re.S | re.M)
    if not match or not wire or axis not in ("X", "Y"):
        cannot_run(f"no tracks or width for {metal}, or {axis} is no axis")
    x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in match.groups())
    offset, pitch, extent = (y_offset, y_pitch, height) if axis == "Y" else (x_offset, x_pitch, width)
    opening = pitch - float(wire[1]) / 2
    region = db.Region()
    centre = offset
    while centre < extent:
        box = (db.DBox(0, centre - opening, width, centre + opening) if axis == "Y"
               else db.DBox(centre - opening, 0, centre + opening, height))
        region.insert(box.to_itype(dbu))
        centre += 4 * pitch
    slots[metal] = region

# OBSTRUCTIONS
# Each rectangle of a reserved layer's obstructions loses the slots and is written as the rectangles
# that remain.
output = []
section = None
layer = None
changed = {}
for number, line in enumerate(lef_lines, 1):
    words = line.replace(";", " ").split()
    if words[:1] == ["OBS"]:
        section = "obs"
    elif words[:1] == ["END"] and len(words) == 1 and section == "obs":
        section = None
    elif section == "obs" and words[:1] == ["LAYER"]:
        layer = words[1]
    elif section == "obs" and words[:1] == ["RECT"] and layer in slots:
        values = [float(value) for value in words[1:]]
        if len(values) != 4:
            cannot_run(f"{lef_path}:{number}: unread rectangle: {line.strip()}")
        remaining = db.Region(db.DBox(*values).to_itype(dbu)) - slots[layer]
        indent = line[:len(line) - len(line.lstrip())]
        pieces = sorted(remaining.each_merged(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
        for polygon in pieces:
            if not polygon.is_box():
                cannot_run(f"{lef_path}:{number}: a slot leaves a {layer} obstruction that is not a rectangle")
            box = polygon.bbox().to_dtype(dbu)
            output.append(f"{indent}RECT  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;")
        changed[layer] = changed.get(layer, 0) + len(pieces)
        continue
    elif section == "obs" and layer in slots and words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
        cannot_run(f"{lef_path}:{number}: {words[0]} on a reserved layer is not handled")
    output.append(line)
missing = set(slots) - set(changed)
if missing:
    cannot_run(f"{lef_path} has no obstruction on {', '.join(sorted(missing))}")
with open(output_path, "w") as stream:
    stream.write("\n".join(output))
print(f"HANDOFF RESERVED LEF PASS {output_path}: "
      + ", ".join(f"{metal} obstructions in {count} rectangles around {slots[metal].count()} reserved tracks"
                  for metal, count in sorted(changed.items())))
