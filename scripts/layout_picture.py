import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
def_file, png_file = sys.argv[1], sys.argv[2]
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]

# LEF AND DEF
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/asap7_tech_1x_201209.lef"] + sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{platform}/fakeram_256x128.lef"] + extra_lefs
config.read_lef_with_def = False
config.instance_property_name = "name"
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# CELL SIZES
# The LEF abstracts give the reader no shapes to draw, so each instance is drawn as its master's
# size from the LEF at the instance's placement.
sizes = {}
for lef in config.lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = db.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# UNITS
# Each instance is drawn as its box on the layer of its unit, macros and slices on their own.
units = ["u_slots", "u_home", "u_index", "u_chunks", "u_walker", "u_sequencer", "u_distributor", "u_collector", "u_response_xbar", "u_writeback_xbar", "u_fetch_xbar", "u_answer_xbar", "u_axi_slave", "u_reg_file"]
colors = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0xdbdb8d, 0x9edae5, 0xc49c94, 0x7f7f7f, 0x393b79]
picture = db.Layout()
picture.dbu = placed.dbu
cell = picture.create_cell(top.name)
other_layer = picture.layer(100, 0)
block_layer = picture.layer(101, 0)
die_layer = picture.layer(102, 0)
unit_layers = [picture.layer(index + 1, 0) for index in range(len(units))]
for instance in top.each_inst():
    if re.match(r"VIA|FILLER|DECAP|TAPCELL", instance.cell.name):
        continue
    name = str(instance.property("name") or "")
    size = sizes.get(instance.cell.name)
    if size is None:
        continue
    box = size.transformed(instance.trans)
    if size.width() > 10000 and size.height() > 10000:
        cell.shapes(block_layer).insert(box)
        continue
    target = other_layer
    for index, unit in enumerate(units):
        if name.startswith(unit):
            target = unit_layers[index]
    cell.shapes(target).insert(box)
# The die outline, notch included, as the DEF gives it
points = re.search(r"^DIEAREA (.*) ;", open(def_file).read(), re.M).group(1)
corners = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
if len(corners) == 2:
    corners = [corners[0], db.Point(corners[0].x, corners[1].y), corners[1], db.Point(corners[1].x, corners[0].y)]
scale = round(1 / placed.dbu / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read()).group(1)))
outline = db.Polygon([db.Point(point.x * scale, point.y * scale) for point in corners])
cell.shapes(die_layer).insert(outline)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
def show(layer_number, color, fill):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
show(102, 0x000000, False)

show(101, 0x404040, True)
show(100, 0xc0c0c0, True)
for index, color in enumerate(colors):
    show(index + 1, color, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 900)
