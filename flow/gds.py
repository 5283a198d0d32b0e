import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
top_name = "texel_cache"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
# The fake SRAMs have an abstract and no layout, so they stay empty cells in the stream.
empty_allowed = re.compile(r"fake.*")

with open(def_path) as text:
    def_text = text.read()

# macros of the layout, each with its abstract from the platform
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_text.split("END COMPONENTS")[0], re.M))
macro_lefs = sorted(
    path for path in (os.path.join(platform, "lef", f"{name}.lef") for name in masters) if os.path.exists(path)
)

# layer map and reader settings of the platform, with every LEF named here by its full path
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + cell_lefs + macro_lefs
lefdef.read_lef_with_def = False
layer_map = lefdef.layer_map
boundary_index = layer_map.logical(db.LayerInfo("BOUNDARY"))
if boundary_index < 0:
    sys.exit("the kit's layer map has no BOUNDARY layer")
boundary = layer_map.mapping(boundary_index)
boundary_layer = (boundary.layer, boundary.datatype)
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_path} has no cell {top_name}")

# cells that the layout places, as the abstracts made them
abstract_names = set()
for lef in [tech_lef] + cell_lefs + macro_lefs:
    with open(lef) as text:
        abstract_names.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
placed = {layout.cell(index).name for index in top.each_child_cell()} & abstract_names

# cell layouts replace the abstracts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

missing = sorted(name for name in placed - drawn if not empty_allowed.fullmatch(name))
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
for name in sorted(placed - drawn):
    layout.cell(name).clear()
    print(f"{name}: no layout, left empty")

# library cells that the layout does not use
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# outline
# The reader draws the die area as a box, so the L is drawn again on the kit's boundary layer: the die area
# less every hard placement blockage that reaches its edge, which is the notch.
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))


def polygon(coordinates):
    points = [db.DPoint(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", coordinates)]
    shape = db.DPolygon(db.DBox(*points)) if len(points) == 2 else db.DPolygon(points)
    return shape.to_itype(layout.dbu)


die = db.Region(polygon(re.search(r"^DIEAREA(.*?);", def_text, re.M).group(1)))
blockages = db.Region()
section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", def_text, re.M | re.S)
for entry in re.findall(r"-\s+PLACEMENT\b([^;]*);", section.group(0) if section else ""):
    if re.search(r"\+\s*(SOFT|PARTIAL)", entry):
        continue
    for coordinates in re.findall(r"\b(?:RECT|POLYGON)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry):
        blockages.insert(polygon(coordinates))
outline = die - blockages.interacting(die.edges())
if outline.count() != 1 or next(outline.each()).holes():
    sys.exit(f"the outline from {def_path} is not one polygon without holes: {outline}")
outline_polygon = next(outline.each())
top.shapes(layout.layer(*boundary_layer)).insert(outline_polygon)
print(f"outline on {boundary_layer[0]}/{boundary_layer[1]}: {outline_polygon.to_dtype(layout.dbu)}")

os.makedirs(os.path.dirname(gds_path), exist_ok=True)
layout.write(gds_path)
print(f"{gds_path}: {len(placed)} cells placed, {len(placed & drawn)} with layout")
