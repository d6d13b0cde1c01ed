# GDS of mce from the final DEF and the standard cell layouts (run by klayout -zz -r)
import os
import re
import sys

import pya

layout = pya.Layout()
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Every LEF is given by absolute path. The .lyt names the technology LEF relative to the DEF's folder,
# and a DEF elsewhere then loses its vias with only a warning.
tech_dir = os.path.dirname(os.path.abspath(tech_file))
lefs = sorted(name for name in os.listdir(tech_dir) if name.endswith(".lef"))
technology_lef = [name for name in lefs if name.startswith("asap7_tech")]
config = options.lefdef_config
config.lef_files = [os.path.join(tech_dir, name) for name in technology_lef + [
    name for name in lefs if name not in technology_lef]]
layout.read(def_file, options)

# Cell outlines from the LEFs are replaced by the layouts, and the vias the DEF reader made are kept.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The fakerams have no layout and stay black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not re.match(r"fakeram7_", cell.name):
        print("ERROR cell {} has no layout".format(cell.name))
        errors += 1
    if cell.parent_cells() == 0:
        print("ERROR orphan cell {}".format(cell.name))
        errors += 1

merged.write(out_file)
print("stream_gds: {} cells under {}, {} errors, written to {}".format(
    merged.cells() - 1, top, errors, out_file))
sys.exit(1 if errors else 0)
