"""Stream a level's final DEF to GDS with the kit's cell layouts.

Run with the Python that carries the klayout module, from the project root:
python3 flow/common/gds.py LEVEL
"""

import glob
import os
import re
import sys

import klayout.db as db

level = sys.argv[1]
kit = os.environ["KIT"]
definition = f"build/{level}/final.def"
output = f"build/{level}/final.gds"

# The kit's macros have no layout and stay empty cells (black boxes).
empty_allowed = re.compile(r"fake.*")

technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
# LEF paths are given whole, because the technology file counts them from the
# DEF's folder and a wrong one only loses the vias with a warning.
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{kit}/lef/{name}.lef" for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32")]
lefs += os.environ.get("BLOCK_LEFS", "").split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(level).cell_index()

# cell abstracts from the LEF give way to the kit's cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(f"{kit}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(path)
for path in os.environ.get("BLOCK_GDS", "").split():
    layout.read(path)

# only the design's own tree is written, its cells kept as instances
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != level:
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")

result.write(output)
print(f"gds: wrote {output} with {result.cells()} cells")
