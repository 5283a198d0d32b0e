import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, touched_path, image_path = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]

with open(def_path) as stream:
    text = stream.read()
touched = {line.strip() for line in open(touched_path) if line.strip()}


def section(name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        sys.exit(f"{def_path} has no complete {name} section")
    return text[start.end():end]


dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
sizes = {}
for path in cell_lefs:
    with open(path) as stream:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", stream.read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))

# nets of the patch: the cells on them and their routed segments
cells_on = set()
segments = []
net_pattern = re.compile(r"^    - (\S+)(.*?);\s*$", re.M | re.S)
for match in net_pattern.finditer(section("NETS")):
    name, body = match.groups()
    if name.replace("\\", "") not in touched and name not in touched:
        continue
    cells_on.update(re.findall(r"\( (\S+) \S+ \)", body.split("+ ROUTED")[0]))
    for piece in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        fields = piece.split()
        if not fields:
            continue
        layer = fields[0]
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
            current = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            points.append(current)
            last = current
        if len(points) > 1 and re.match(r"M\d$", layer):
            segments.append((layer, [(px / dbu, py / dbu) for px, py in points]))
if not segments:
    sys.exit(f"no routed segment of the nets in {touched_path}")

# the window: the patch's wires and a margin
xs = [x for _, points in segments for x, _ in points]
ys = [y for _, points in segments for _, y in points]
margin = 3.0
window = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("patch")
styles = [
    ("cells", "#d9d9d9", "#9a9a9a", 1),
    ("spares", "#8c8c8c", "#4d4d4d", 1),
    ("joined", "#f1c27d", "#b07a2a", 1),
    ("used spares", "#e15759", "#8b1a1c", 1),
    ("M2", "#4e79a7", None, 0),
    ("M3", "#59a14f", None, 0),
    ("M4", "#b07aa1", None, 0),
    ("M5", "#f28e2b", None, 0),
    ("M6", "#76b7b2", None, 0),
    ("M7", "#9c755f", None, 0),
]
layers = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(styles, 1)}

placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
used = set()
for match in placed.finditer(section("COMPONENTS")):
    name, master, x, y, orientation = match.groups()
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = sizes[master]
    box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    if not box.overlaps(window):
        continue
    if name.startswith("spare_") and name in cells_on:
        kind = "used spares"
        used.add(name)
    elif name.startswith("spare_"):
        kind = "spares"
    elif name in cells_on and not master.startswith("TIE"):
        kind = "joined"
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(box)
for layer, points in segments:
    if layer in layers:
        top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.072))
print(f"{len(segments)} routed segments, {len(used)} used spares in {window}")

image_width = 700
image_height = round(image_width * window.height() / window.width())
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (name, fill, edge, edge_width) in enumerate(styles, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.dither_pattern = 0
    properties.width = edge_width
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((edge or fill)[1:], 16)
    view.insert_layer(view.end_layers(), properties)
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("drawing-workers", "1")]:
    view.set_config(key, value)
view.max_hier()
view.save_image_with_options(image_path, image_width, image_height, 0, 3, 1.0 / 3, window, False)
print(f"{image_path}: {image_width} x {image_height} px")
