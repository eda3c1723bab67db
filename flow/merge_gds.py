import glob
import os
import re
import sys

import pya

platform_lef = os.path.join(platform, "lef")
lef_files = [os.path.join(platform_lef, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform_lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform_lef, "fakeram7_256x256.lef")]
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# the platform's layer map, with LEF paths made absolute since the technology counts them from the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

cells = pya.Layout()
for gds in gds_files:
    cells.read(gds)

# each cell's drawn layout replaces its LEF view
# The SRAM has no drawn layout in the platform. Its cell keeps its name and outline only, so that chip assembly
# merges the memory's own layout by name, and none of the abstract's pins or stripes are handed off as drawn metal.
outline = layout.layer(235, 0)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    drawn = cells.cell(cell.name)
    if drawn is None:
        if re.match(r"fakeram", cell.name):
            for index in layout.layer_indexes():
                if index != outline:
                    cell.shapes(index).clear()
        elif not cell.name.startswith("VIA"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)

if missing:
    print("cells without a drawn layout: " + ", ".join(sorted(set(missing))))
    sys.exit(1)

layout.write(out)
print("wrote " + out)
