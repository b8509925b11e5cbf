"""Stream the top's final DEF to GDS with the kit's cells and the routed lane.

Run with the Python that carries the klayout module, from the project root:
python3 flow/shiso_ckpt/gds.py [DEF GDS]
"""

import glob
import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "shiso_ckpt"
lane_name = "ckpt_lane"
definition, output = sys.argv[1:3] if len(sys.argv) == 3 else ("build/shiso_ckpt/final.def", "build/shiso_ckpt/final.gds")
lane_gds = "build/ckpt_lane/final.gds"

# The kit's macros have no layout and stay empty cells (black boxes).
empty_allowed = re.compile(r"fake.*")

technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
# LEF paths are given whole, because the technology file counts them from the
# DEF's folder and a wrong one only loses the vias with a warning.
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{kit}/lef/fakeram_256x64.lef", f"build/abstract/{lane_name}.lef"]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top_name).cell_index()

# cell abstracts from the LEF give way to the kit's cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(f"{kit}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(path)


def cell_shapes(source, cell):
    """Shapes by layer, in nanometres whatever the layout's unit."""
    scale = db.ICplxTrans(source.dbu / 0.001)
    shapes = {}
    for index in source.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index)).transformed(scale)
        if not region.is_empty():
            info = source.get_info(index)
            key = (info.layer, info.datatype)
            shapes[key] = shapes[key] + region if key in shapes else region
    return shapes


# The lane's own via cells must match any of the same name here, because its
# layout replaces theirs.
lane_layout = db.Layout()
lane_layout.read(lane_gds)
if lane_layout.cell(lane_name) is None:
    sys.exit(f"gds: {lane_gds} has no cell {lane_name}")
errors = 0
for lane_cell in lane_layout.each_cell():
    ours = layout.cell(lane_cell.name)
    if ours is None or not lane_cell.name.startswith("VIA_"):
        continue
    mine = cell_shapes(layout, ours)
    theirs = cell_shapes(lane_layout, lane_cell)
    if mine.keys() != theirs.keys() or any(not (mine[key] ^ theirs[key]).is_empty() for key in mine):
        print(f"gds: ERROR via cell {lane_cell.name} differs between the top and the lane")
        errors += 1

# the lane cell and its children from the lane's own stream
lane_options = db.LoadLayoutOptions()
lane_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(lane_gds, lane_options)

# only the design's own tree is written, its cells kept as instances
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

for cell in result.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
lane = result.cell(lane_name)
if lane is None or lane.child_instances() == 0:
    print(f"gds: ERROR the lane cell {lane_name} carries no layout")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")

result.write(output)
print(f"gds: wrote {output} with {result.cells()} cells, {lane_name} from {lane_gds}")
