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

# macros of the layout, each with its abstract from the platform
with open(def_path) as text:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", text.read().split("END COMPONENTS")[0], re.M))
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

os.makedirs(os.path.dirname(gds_path), exist_ok=True)
layout.write(gds_path)
print(f"{gds_path}: {len(placed)} cells placed, {len(placed & drawn)} with layout")
