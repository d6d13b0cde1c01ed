"""Render a routed DEF of mce to a small PNG with KLayout: cells, memories, and the signal wires on every routing layer."""

import argparse
import glob
import os
import re

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--tech-dir", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

lef_files = []
for pattern in ("*tech*.lef", "asap7sc7p5t_*_R_*.lef", "asap7sc7p5t_*_L_*.lef", "fakeram7_*.lef"):
    lef_files += sorted(glob.glob(os.path.join(arguments.tech_dir, pattern)))

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.produce_special_routing = False
source = kdb.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# KLayout leaves the LEF cells empty here, so outlines come from the LEF sizes
macro_sizes = {}
for path in lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M):
            macro_sizes[name] = (round(float(width) / source.dbu), round(float(height) / source.dbu))

# Flat picture: die, macros, standard cells and pins on layers of their own
picture = kdb.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("mce")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
local_layer = picture.layer(7, 0)
lower_layer = picture.layer(5, 0)
upper_layer = picture.layer(6, 0)

die = top.bbox()
edge = int(die.width() / 400)
for frame in (
    kdb.Box(die.left, die.bottom, die.right, die.bottom + edge),
    kdb.Box(die.left, die.top - edge, die.right, die.top),
    kdb.Box(die.left, die.bottom, die.left + edge, die.top),
    kdb.Box(die.right - edge, die.bottom, die.right, die.top),
):
    cell.shapes(die_layer).insert(frame)
for instance in top.each_inst():
    name = source.cell(instance.cell_index).name
    if re.match(r"(FILLER|DECAP|TAPCELL)", name):
        continue
    if name in macro_sizes:
        layer = macro_layer if name.startswith("fakeram") else cell_layer
        cell.shapes(layer).insert(kdb.Box(0, 0, *macro_sizes[name]).transformed(instance.trans))
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name.endswith(".PIN") and not name.startswith("M9"):
        for shape in top.shapes(index).each():
            cell.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))

# Signal wires: M1 and M2 pale under the rest, since at this scale they cover the cell area, M3 and M4 in
# one colour, M5 to M9 (the clock trunk and upper tree levels among them) in another.
for index in source.layer_indexes():
    info = source.get_info(index)
    metal = re.match(r"'?(M\d)\b", info.name)
    if info.datatype != 0 or not metal:
        continue
    target = {"M1": local_layer, "M2": local_layer, "M3": lower_layer, "M4": lower_layer}.get(metal.group(1), upper_layer)
    for shape in top.shapes(index).each():
        cell.shapes(target).insert(shape.bbox())

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
# Later layers are drawn over earlier ones
for layer, frame, fill, pattern in (
    (cell_layer, 0xc8ced6, 0xc8ced6, 0),
    (local_layer, 0xb9c7d3, 0xb9c7d3, 0),
    (macro_layer, 0x1f4e8c, 0x4f81bd, 0),
    (lower_layer, 0x5d8aa8, 0x5d8aa8, 0),
    (upper_layer, 0xd35400, 0xd35400, 0),
    (pin_layer, 0xc0392b, 0xc0392b, 0),
    (die_layer, 0x000000, 0x000000, 0),
):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

height = int(arguments.width * die.height() / die.width())
view.save_image(arguments.png_file, arguments.width, height)
