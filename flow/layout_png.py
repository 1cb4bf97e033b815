# Renders the placed or routed block to a small PNG for runs/ (klayout -zz -r).
import glob
import os
import klayout.db as db
import klayout.lay as lay

kit = os.environ["FLOW_KIT"]
layout = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(kit, "lef", "*.lef"))
    if "tech" not in path and "2048x39" not in path)
options.lefdef_config.macro_resolution_mode = 1
layout.read(os.environ["DEF"], options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1040, 540)
