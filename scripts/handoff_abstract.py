#!/usr/bin/env python3
import re
import sys

import klayout.db as db

if len(sys.argv) not in (5, 8):
    print("usage: handoff_abstract.py LEF GDS CELL LAYER_MAP_LYT [TECH_LEF MAKE_TRACKS_TCL LAYER:AXIS,...]", file=sys.stderr)
    sys.exit(2)
lef_path, gds_path, cell_name, lyt_path = sys.argv[1:5]
tech_path, tracks_path, reserved_layers = (sys.argv[5], sys.argv[6], sys.argv[7].split(",")) if len(sys.argv) == 8 else (None, None, [])
label = f"HANDOFF ABSTRACT {cell_name}"
failures = []


def cannot_run(message):
    print(f"{label} FAIL cannot run: {message}")
    sys.exit(1)


def fail(message, names=()):
    names = sorted(names)
    listed = f": {', '.join(names[:8])}" + (f" and {len(names) - 8} more" if len(names) > 8 else "") if names else ""
    failures.append(f"{message}{listed}")
    print(f"{label}: {message}{listed}")


# LAYER MAP
# The kit's stream map gives each routing layer its drawing, pin and label datatypes.
try:
    with open(lyt_path) as stream:
        lyt = stream.read()
except OSError as error:
    cannot_run(f"{lyt_path}: {error}")
layer_map = dict(re.findall(r"'([A-Z0-9.]+) : (\d+/\d+)'", lyt))
metals = sorted({name for name in layer_map if re.fullmatch(r"M\d", name)})
if "DIEAREA" not in layer_map or not all(f"{metal}.PIN" in layer_map and f"{metal}.LABEL" in layer_map for metal in metals):
    cannot_run(f"{lyt_path} maps no DIEAREA or lacks pin and label layers")


def gds_layer(name):
    number, datatype = layer_map[name].split("/")
    return int(number), int(datatype)


# LEF
# One macro, with SIZE, pins of rectangles and obstructions of rectangles. Any other geometry
# statement stops the check, since it would be left uncompared.
try:
    with open(lef_path) as stream:
        lef_lines = stream.read().split("\n")
except OSError as error:
    cannot_run(f"{lef_path}: {error}")

size = None
origin = None
pins = {}
directions = {}
obstructions = {}
section = None
pin = None
layer = None
ended = False
for number, line in enumerate(lef_lines, 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "MACRO":
        if words[1] != cell_name:
            cannot_run(f"{lef_path} holds macro {words[1]}, not {cell_name}")
        section = "macro"
    elif section is None:
        continue
    elif keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif keyword == "FOREIGN":
        origin = (float(words[2]), float(words[3])) if len(words) >= 4 else (0.0, 0.0)
    elif keyword == "PIN" and section == "macro":
        pin = words[1]
        pins[pin] = set()
        section = "pin"
    elif keyword == "DIRECTION" and section == "pin":
        directions[pin] = words[1]
    elif keyword == "OBS" and section == "macro":
        section = "obs"
    elif keyword == "LAYER":
        layer = words[1]
    elif keyword == "RECT":
        values = [float(value) for value in words[1:] if value != "MASK"]
        if len(values) != 4:
            cannot_run(f"{lef_path}:{number}: unread rectangle: {line.strip()}")
        box = db.DBox(*values)
        if section == "pin":
            pins[pin].add((layer, box))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(box)
    elif keyword in ("POLYGON", "PATH", "VIA"):
        cannot_run(f"{lef_path}:{number}: {keyword} is not compared: {line.strip()}")
    elif keyword == "END":
        if section == "pin" and len(words) > 1 and words[1] == pin:
            section = "macro"
        elif section == "obs" and len(words) == 1:
            section = "macro"
        elif len(words) > 1 and words[1] == cell_name:
            section = None
            ended = True
if size is None or not pins or not ended:
    cannot_run(f"{lef_path} gives no SIZE, no pin or no END for {cell_name}")
print(f"{label}: LEF {lef_path}, {len(pins)} pins, size {size[0]:.3f} by {size[1]:.3f} um, "
      f"obstructions on {', '.join(sorted(obstructions))}")

# GDS
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    cannot_run(f"{gds_path}: {error}")
cell = layout.cell(cell_name)
if cell is None:
    cannot_run(f"{gds_path} has no cell {cell_name}")
dbu = layout.dbu


def layer_index(name):
    return layout.find_layer(*gds_layer(name))


# OUTLINE
die_index = layer_index("DIEAREA")
if die_index is None or cell.shapes(die_index).is_empty():
    cannot_run(f"{gds_path}: {cell_name} has no DIEAREA shape")
outline = db.Region(cell.shapes(die_index)).bbox().to_dtype(dbu)
lef_outline = db.DBox(origin[0] if origin else 0.0, origin[1] if origin else 0.0, size[0], size[1])
print(f"{label}: GDS outline {outline}, LEF outline {lef_outline}")
if outline != lef_outline:
    fail(f"LEF outline {lef_outline} is not the GDS outline {outline}")

# PINS
# Each label in the cell itself names the pin shapes of its layer that it stands on.
gds_pins = {}
for metal in metals:
    pin_index = layer_index(f"{metal}.PIN")
    text_index = layer_index(f"{metal}.LABEL")
    if text_index is None:
        continue
    shapes = [] if pin_index is None else [shape.dbox for shape in cell.shapes(pin_index).each() if shape.is_box()]
    if pin_index is not None and any(not shape.is_box() for shape in cell.shapes(pin_index).each()):
        cannot_run(f"{gds_path}: {metal} pin shapes that are not rectangles")
    for text in cell.shapes(text_index).each():
        if not text.is_text():
            continue
        point = text.dtext.trans.disp
        found = [box for box in shapes if box.contains(db.DPoint(point.x, point.y))]
        if not found:
            fail(f"label {text.text_string} on {metal} stands on no pin shape")
        gds_pins.setdefault(text.text_string, set()).update((metal, box) for box in found)
print(f"{label}: GDS {len(gds_pins)} labelled pins")

missing = set(pins) - set(gds_pins)
extra = set(gds_pins) - set(pins)
if missing:
    fail(f"{len(missing)} LEF pins without a GDS label", missing)
if extra:
    fail(f"{len(extra)} GDS labels without a LEF pin", extra)


def shape_keys(shapes):
    return {(metal, round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))
            for metal, box in shapes}


moved = [name for name in set(pins) & set(gds_pins) if shape_keys(pins[name]) != shape_keys(gds_pins[name])]
if moved:
    fail(f"{len(moved)} pins whose LEF shapes or layers differ from the GDS", moved)
layers_used = {}
for name in pins:
    for metal, _ in pins[name]:
        layers_used[metal] = layers_used.get(metal, 0) + 1
print(f"{label}: pin shapes by layer {', '.join(f'{metal} {count}' for metal, count in sorted(layers_used.items()))}")

# OBSTRUCTIONS
# Every routing layer that the GDS draws on, in any cell below this one, must be covered by the
# abstract's obstructions and pins on that layer.
for metal in metals:
    index = layer_index(metal)
    if index is None:
        continue
    extent = cell.dbbox_per_layer(index)
    if extent.empty():
        continue
    cover = db.Region()
    for box in obstructions.get(metal, []):
        cover.insert(box.to_itype(dbu))
    for name in pins:
        for pin_metal, box in pins[name]:
            if pin_metal == metal:
                cover.insert(box.to_itype(dbu))
    if metal not in obstructions:
        fail(f"the GDS draws on {metal} within {extent} and the LEF has no {metal} obstruction")
        continue
    if (db.Region(extent.to_itype(dbu)) - cover).is_empty():
        print(f"{label}: {metal} drawn within {extent}, covered")
        continue
    uncovered = db.Region(cell.begin_shapes_rec(index)) - cover
    if uncovered.is_empty():
        print(f"{label}: {metal} drawn within {extent}, covered shape by shape")
    else:
        fail(f"{uncovered.count()} {metal} shapes outside the LEF's {metal} obstructions, within {uncovered.bbox().to_dtype(dbu)}")

# RESERVED TRACKS
# Chip routing owns tracks 0, 4, 8 and so on of each reserved layer over the whole outline, so the
# abstract must leave a wire of the layer's width on each of them out of its obstructions. The kit's
# track script gives each layer's offset and pitch across its preferred direction.
if tracks_path:
    try:
        with open(tracks_path) as stream:
            track_text = stream.read()
        with open(tech_path) as stream:
            tech_text = stream.read()
    except OSError as error:
        cannot_run(str(error))
    for entry in reserved_layers:
        metal, axis = entry.split(":")
        match = re.search(rf"make_tracks {metal} -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", track_text)
        width = re.search(rf"^LAYER {metal}\s.*?^\s*WIDTH (\S+) ;", tech_text, re.S | re.M)
        if not match or not width or axis not in ("X", "Y"):
            cannot_run(f"no tracks or width for {metal} in {tracks_path} and {tech_path}, or {axis} is no axis")
        half = float(width[1]) / 2
        x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in match.groups())
        horizontal = axis == "Y"
        offset, pitch = (y_offset, y_pitch) if horizontal else (x_offset, x_pitch)
        extent = lef_outline.height() if horizontal else lef_outline.width()
        blocked = db.Region()
        for box in obstructions.get(metal, []):
            blocked.insert(box.to_itype(dbu))
        reserved = 0
        covered = 0
        centre = offset
        while centre < extent:
            line = (db.DBox(lef_outline.left, centre - half, lef_outline.right, centre + half) if horizontal
                    else db.DBox(centre - half, lef_outline.bottom, centre + half, lef_outline.top))
            reserved += 1
            if not (blocked & db.Region(line.to_itype(dbu))).is_empty():
                covered += 1
            centre += 4 * pitch
        print(f"{label}: {reserved} reserved {metal} tracks from {offset} um every {4 * pitch:.3f} um, {covered} under an obstruction")
        if covered:
            fail(f"{covered} of {reserved} reserved {metal} tracks lie under the LEF's {metal} obstructions")

if failures:
    print(f"{label} FAIL {'; '.join(failures)}")
    sys.exit(1)
print(f"{label} PASS {len(pins)} pins, outline and obstructions on {', '.join(sorted(obstructions))}")
