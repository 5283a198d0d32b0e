import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]

# units in data-flow order, with the instance prefixes of each
units = [
    ("address_generator", ["u_address_generator"], "#e15759"),
    ("tag_array", ["u_tag_array"], "#f28e2b"),
    ("hit_fifo", ["u_hit_fifo"], "#edc948"),
    ("bank_reader,\ntexel_banks,\nresponse_crossbar", ["u_bank_reader", "u_texel_banks", "u_response_crossbar"],
     "#4e79a7"),
    ("fill_sequencer", ["u_fill_sequencer"], "#59a14f"),
    ("metadata_cache", ["u_metadata_cache"], "#b07aa1"),
    ("sector_staging,\ntile_decoder", ["u_sector_staging", "u_tile_decoder"], "#76b7b2"),
    ("config_registers,\nring_node", ["u_config_registers", "u_config_reset_synchronizer", "u_ring_node",
                                      "u_ring_reset_synchronizer"], "#9c755f"),
]
neutral = len(units)
neutral_name = "clock tree, scan, spares"
neutral_color = "#4d4d4d"
unit_of_prefix = {prefix: index for index, (_, prefixes, _) in enumerate(units) for prefix in prefixes}

# Clock tree buffers, scan lockup latches and spare cells serve every unit, so they are drawn neutral. Hold, repair
# and remapped cells sit in a unit's data path and take the unit of their nets like the anonymous cells.
neutral_cell = re.compile(r"clkbuf_|macro_clock_driver_|scan_lockup_|scan_in_buffer_|spare_|tie_spare_")
physical_master = re.compile(r"(FILLER|TAPCELL|DECAP)")

with open(def_path) as stream:
    text = stream.read()


def section(name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        sys.exit(f"{def_path} has no complete {name} section")
    return int(start.group(1)), text[start.end():end]


# cell and macro sizes
sizes = {}
block_masters = set()
component_count, components = section("COMPONENTS")
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in sorted(masters)]
macro_lefs = [path for path in macro_lefs if os.path.exists(path)]
for path in cell_lefs + macro_lefs:
    with open(path) as stream:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", stream.read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", macro.group(2)):
                block_masters.add(macro.group(1))
missing = sorted(masters - set(sizes))
if missing:
    sys.exit(f"no abstract for {', '.join(missing[:5])}")

# die area and the notch
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
notch = None
_, blockages = section("BLOCKAGES")
for corners in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
    rectangle = [int(value) / dbu for value in corners]
    if rectangle[0] == die[0] and rectangle[3] == die[3]:
        notch = rectangle
if notch is None:
    sys.exit("no placement blockage in the northwest corner")

# placed instances
instances = []
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
for match in placed.finditer(components):
    name, master, x, y, orientation = match.groups()
    instances.append((name, master, int(x) / dbu, int(y) / dbu, orientation))
if len(instances) != component_count:
    sys.exit(f"{component_count} components declared, {len(instances)} placed ones read")
index_of = {name: index for index, (name, master, *_) in enumerate(instances) if not physical_master.match(master)}

# named cells
unit_of = {}
for name, index in index_of.items():
    prefix = name.split(".", 1)[0]
    if prefix in unit_of_prefix:
        unit_of[index] = unit_of_prefix[prefix]
    elif neutral_cell.match(name):
        unit_of[index] = neutral
print(f"{len(index_of)} logic cells and macros, {len(unit_of)} named or neutral")

# signal nets between cells
net_count, nets = section("NETS")
net_members = []
read_nets = 0
for match in re.finditer(r"^    - (\S+)(.*?)(?=\+ |;)", nets, re.M | re.S):
    read_nets += 1
    if nets.startswith("+ USE CLOCK", match.end()):
        continue
    connected = re.findall(r"\( (\S+) \S+ \)", match.group(2))
    members = {index_of[instance] for instance in connected if instance in index_of}
    if len(members) > 1:
        net_members.append(sorted(members))
if read_nets != net_count:
    sys.exit(f"{net_count} nets declared, {read_nets} read")
nets_of = collections.defaultdict(list)
for members in net_members:
    for index in members:
        nets_of[index].append(members)

# Anonymous cells take the unit most of their net neighbours have, in rounds until no cell is added.
# A tie goes to the unit listed first, and neutral cells never vote. The few cells that no named cell
# reaches (the scan output buffers) are drawn neutral.
rounds = 0
while True:
    assigned = {}
    for index in index_of.values():
        if index in unit_of:
            continue
        votes = collections.Counter()
        for members in nets_of[index]:
            for other in members:
                unit = unit_of.get(other, neutral)
                if other != index and unit != neutral:
                    votes[unit] += 1
        if votes:
            assigned[index] = min(votes, key=lambda unit: (-votes[unit], unit))
    if not assigned:
        break
    unit_of.update(assigned)
    rounds += 1
unreached = [index for index in index_of.values() if index not in unit_of]
for index in unreached:
    unit_of[index] = neutral
print(f"{rounds} rounds, {len(unreached)} cells without a named neighbour drawn neutral")

# pins by group and side of the outline
pin_groups = [
    ("L2 request", r"l2_req_"), ("L2 fill data", r"l2_rsp_"), ("request", r"req_"), ("response", r"rsp_"),
    ("ring, scan in", r"(ring_in_|scan_in\[)"), ("ring, scan out", r"(ring_out_|scan_out\[)"),
    ("clock, resets", r"(clk|ring_clk|rst_n|ring_rst_n|scan_en)$"),
]
left, bottom, right, top_edge = die
_, pin_section = section("PINS")
pins = []
for match in re.finditer(r"^    - (\S+) (.*?);", pin_section, re.M | re.S):
    pin, body = match.groups()
    if re.search(r"\+ USE (POWER|GROUND)", body):
        continue
    x, y = [int(value) / dbu for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body).groups()]
    group = next((title for title, pattern in pin_groups if re.match(pattern, pin)), None)
    if group is None:
        sys.exit(f"pin {pin} is in no group")
    if x <= left + 0.5:
        side = "west"
    elif x >= right - 0.5:
        side = "east"
    elif y <= bottom + 0.5:
        side = "south"
    elif y >= top_edge - 0.5:
        side = "north"
    elif abs(y - notch[1]) < 0.5 or abs(x - notch[2]) < 0.5:
        side = "notch"
    else:
        sys.exit(f"pin {pin} is on no edge of the outline")
    pins.append((group, side, x, y))

# image frame: outline in the middle, west pin labels to the left, east pin labels and legend to the right
# The view's default text font is 12 pixels high and 7.5 wide a character at any scale.
line_height = 12
char_width = 7.5
image_width = 600
legend = [name for name, _, _ in units] + [neutral_name]
left_pixels = 12 + char_width * max(len(group) for group, side, _, _ in pins if side == "west")
right_pixels = 40 + char_width * max(len(line) for name in legend for line in name.split("\n"))
scale = (image_width - left_pixels - right_pixels) / (right - left)
pixel = 1 / scale
frame = db.DBox(left - left_pixels * pixel, bottom - 2.5 * line_height * pixel,
                right + right_pixels * pixel, top_edge + 2.5 * line_height * pixel)
image_height = round(frame.height() * scale)

# layers, the last on top
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
layer_styles = [("field", "#ecebe6", None, 0)]
layer_styles += [(f"unit {index}", color, None, 0) for index, (_, _, color) in enumerate(units)]
layer_styles += [
    ("neutral", neutral_color, None, 0),
    ("macros", "#ffffff", "#000000", 1),
    ("outline", None, "#000000", 2),
    ("pins", "#000000", "#000000", 0),
    ("text", "#000000", "#000000", 0),
]
layers = {}
for number, (name, _, _, _) in enumerate(layer_styles, 1):
    layers[name] = layout.layer(number, 0)
unit_layers = [layers[f"unit {index}"] for index in range(len(units))] + [layers["neutral"]]


def shapes(name):
    return top.shapes(layers[name])


def label(string, x, y, align=db.Text.HAlignCenter):
    lines = string.split("\n")
    for row, line in enumerate(lines):
        glyphs = db.DText(line, x, y + ((len(lines) - 1) / 2 - row) * line_height * pixel)
        glyphs.halign = align
        glyphs.valign = db.Text.VAlignCenter
        shapes("text").insert(glyphs)


# the L outline over a light field
outline = db.DPolygon([
    db.DPoint(left, bottom), db.DPoint(right, bottom), db.DPoint(right, top_edge),
    db.DPoint(notch[2], top_edge), db.DPoint(notch[2], notch[1]), db.DPoint(left, notch[1]),
])
shapes("field").insert(outline)
shapes("outline").insert(outline)

# cells by unit, macros as labelled boxes
counts = collections.Counter()
for name, index in index_of.items():
    _, master, x, y, orientation = instances[index]
    width, height = sizes[master]
    if orientation.lstrip("F") in ("E", "W"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master in block_masters:
        shapes("macros").insert(box)
        bank = re.search(r"u_bank_(\d+)", name)
        kind = f"bank\n{bank.group(1)}" if bank else {"hit_fifo": "FIFO", "metadata_cache": "metadata"}.get(
            units[unit_of[index]][0], master)
        if max(len(line) for line in kind.split("\n")) * char_width * pixel > box.width():
            kind = "\n".join(kind.replace("\n", ""))
        label(kind, box.center().x, box.center().y)
    else:
        top.shapes(unit_layers[unit_of[index]]).insert(box)
        counts[unit_of[index]] += 1
for index, name in enumerate(legend):
    print(f"{name.replace(chr(10), ' ')}: {counts[index]} cells")

# pins as short stubs out of the outline, labelled at the north end of each group
stub = 5 * pixel
half = 0.25
for group, side, x, y in pins:
    if side == "west" or (side == "notch" and abs(x - notch[2]) < 0.5):
        shapes("pins").insert(db.DBox(x - stub, y - half, x, y + half))
    elif side == "east":
        shapes("pins").insert(db.DBox(x, y - half, x + stub, y + half))
    elif side == "south":
        shapes("pins").insert(db.DBox(x - half, y - stub, x + half, y))
    else:
        shapes("pins").insert(db.DBox(x - half, y, x + half, y + stub))
groups = collections.defaultdict(list)
for group, side, x, y in pins:
    groups[group, side].append((x, y))
for (group, side), points in groups.items():
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if side == "west":
        label(group, left - stub - 4 * pixel, max(ys) - line_height / 2 * pixel, db.Text.HAlignRight)
    elif side == "east":
        label(group, right + stub + 4 * pixel, max(ys) - line_height / 2 * pixel, db.Text.HAlignLeft)
    elif side == "south":
        label(group, (min(xs) + max(xs)) / 2, bottom - stub - line_height * pixel)
    elif side == "north":
        label(group, (min(xs) + max(xs)) / 2, top_edge + stub + line_height * pixel)
    else:
        label(group, sum(xs) / len(xs) - stub - 4 * pixel,
              max(sum(ys) / len(ys), notch[1] + stub + line_height * pixel), db.Text.HAlignRight)

# legend in the southeast corner
legend_x = right + 16 * pixel
legend_y = bottom
for index, name in reversed(list(enumerate(legend))):
    rows = name.count("\n") + 1
    middle = legend_y + rows * line_height / 2 * pixel
    swatch = db.DBox(legend_x, middle - 5 * pixel, legend_x + 10 * pixel, middle + 5 * pixel)
    top.shapes(unit_layers[index]).insert(swatch)
    label(name, legend_x + 16 * pixel, middle, db.Text.HAlignLeft)
    legend_y += (rows * line_height + 6) * pixel

# image
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (name, fill, edge, edge_width) in enumerate(layer_styles, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = edge_width
    properties.fill_color = int((fill or edge)[1:], 16)
    properties.frame_color = int((edge or fill)[1:], 16)
    view.insert_layer(view.end_layers(), properties)
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "true"), ("text-font", "0"), ("default-font-size", "0"), ("text-color", "#000000"),
                   ("drawing-workers", "1")]:
    view.set_config(key, value)
view.max_hier()
view.save_image_with_options(image_path, image_width, image_height, 0, 3, 1.0 / 3, frame, False)
print(f"{image_path}: {image_width} x {image_height} px")
