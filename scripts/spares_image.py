"""Draw the spare clusters of a final DEF of mce to a small PNG: memories, cells, registers and spares."""

import argparse
import glob
import os
import re

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spares_list")
parser.add_argument("png_file")
parser.add_argument("--tech-dir", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

sizes = {}
for pattern in ("asap7sc7p5t_*_R_*.lef", "asap7sc7p5t_*_L_*.lef", "fakeram7_*.lef"):
    for path in sorted(glob.glob(os.path.join(arguments.tech_dir, pattern))):
        with open(path) as lef:
            for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))

spares = set()
with open(arguments.spares_list) as listing:
    for line in listing:
        if line.strip():
            spares.add(line.split()[0])

with open(arguments.def_file) as def_file:
    text = def_file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placements = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
if not placements:
    raise SystemExit("spares_image: no placed components in " + arguments.def_file)

picture = kdb.Layout()
picture.dbu = 1.0 / units
cell = picture.create_cell("mce")
layers = {name: picture.layer(number, 0) for number, name in enumerate(("die", "cells", "registers", "macros", "spares"), 1)}

edge = (die[2] - die[0]) // 400
for frame in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
              (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
    cell.shapes(layers["die"]).insert(kdb.Box(*frame))

found = 0
for name, master, x, y, orientation in placements:
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = kdb.Box(int(x), int(y), int(x) + width, int(y) + height)
    name = name.replace("\\", "")
    if name in spares:
        # Spares are drawn larger than they are, so that a cluster shows at this scale
        cell.shapes(layers["spares"]).insert(box.enlarged(units, units))
        found += 1
    elif master.startswith("fakeram"):
        cell.shapes(layers["macros"]).insert(box)
    elif master.startswith(("SDF", "DFF")):
        cell.shapes(layers["registers"]).insert(box)
    else:
        cell.shapes(layers["cells"]).insert(box)
if found != len(spares):
    raise SystemExit(f"spares_image: {found} of {len(spares)} listed spares found in the DEF")

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for name, colour in (("cells", 0xd5dbe1), ("registers", 0x7f8c8d), ("macros", 0x4f81bd), ("spares", 0xc0392b), ("die", 0x000000)):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.png_file, arguments.width, int(arguments.width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"spares_image: {found} spares drawn")
