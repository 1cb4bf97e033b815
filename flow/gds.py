import re
import sys

import pya

# Arguments come from klayout -rd: design, def, kit, out.
kit_lef = kit + "/lef"
technology = pya.Technology()
technology.load(kit + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF, which loses the vias
# when the DEF lies elsewhere, so every LEF is given by its full path.
options.lefdef_config.lef_files = [
    kit_lef + "/asap7_tech_1x_201209.lef",
    kit_lef + "/asap7sc7p5t_28_L_1x_220121a.lef",
    kit_lef + "/asap7sc7p5t_28_R_1x_220121a.lef",
    kit_lef + "/asap7sc7p5t_28_SL_1x_220121a.lef",
    kit_lef + "/fakeram_256x64.lef",
    kit_lef + "/fakeram_256x128.lef",
]

# LAYOUT FROM DEF
layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for flavour in ("L", "R", "SL"):
    layout.read(kit + "/gds/asap7sc7p5t_28_" + flavour + "_220121a.gds")

# TOP CELL ONLY
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAMs have no layout in the kit and stay black boxes. Any other empty
# cell means a view is missing.
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and cell.name != design and not re.match(r"fakeram_", cell.name)]
if empty:
    print("gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

stream.write(out)
print("gds: wrote " + out)
