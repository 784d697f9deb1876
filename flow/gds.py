import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
design = os.environ["LEVEL"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]

# KIT
# LEF paths are given whole, since the technology file's own paths count from the DEF's folder.
# A LEF that is not found there leaves its macro without a size, and a mirrored copy of it then
# lands one width off.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lefs.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
if design == "sat_top":
    lefs.append(os.path.abspath(os.path.join(os.environ["SLICE_BUILD"], "sat_slice.lef")))
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]

# The kit ships no layout for the fakeram macros, so their cells stay empty.
empty_allowed = re.compile(r"fakeram_")

# DEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {definition}")

# CELL LAYOUTS
# The cells that the DEF reader made from LEF views are emptied and filled from the kit's GDS.
# The vias that it made from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

level_hook = os.path.join("flow", design, "gds.py")
if os.path.exists(level_hook):
    exec(open(level_hook).read())

# MERGE
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, {output} not written")

merged.write(output)
print(f"gds: {output} written, {merged.cells()} cells")
