# GDS of Greenshank-PAU from the final DEF and the cells' own layouts, run as
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "greenshank_pau"

# Layer map and reader settings
# The technology's LEF paths count from the DEF's folder, so they are given here in full, or
# the vias of a DEF read from elsewhere would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", f"{name}.lef") for name in
       ("fakeram7_256x34", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    + [os.path.abspath("views/thermal_sensor.lef")])

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell layouts
# The cells read from LEF are emptied and filled again from the library GDS. Vias that the
# DEF reader made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# The SRAM views have no layout and the sensor team supplies none, so these stay empty.
allowed_empty = re.compile(r"^(fakeram|fakeregfile|thermal_sensor)")
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
missing = [cell.name for cell in output.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in missing:
    print(f"cell without layout: {name}")
for name in orphans:
    print(f"cell outside the design: {name}")
if missing or orphans:
    sys.exit(1)

output.write(gds_file)
print(f"wrote {gds_file} with {sum(1 for _ in output.each_cell())} cells")
