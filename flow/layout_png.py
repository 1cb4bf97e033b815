import glob
import os
import klayout.db as db
import klayout.lay as lay

# LOAD
kit = os.environ["FLOW_KIT"]
layout = db.Layout()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(kit, "lef", "*.lef"))
    if "tech" not in path and "2048x39" not in path)
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.instance_property_name = 1
config.routing_datatype = 0
config.special_routing_datatype = 5
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# PICTURE LAYERS
# Macros, standard cells and the die share the outline layer, so each gets a
# layer of its own here.
die_layer = layout.layer(200, 0, "DIE")
cell_layer = layout.layer(201, 0, "CELLS")
macro_layer = layout.layer(202, 0, "MACROS")
top.shapes(die_layer).insert(top.bbox())
# Cells of a functional ECO (order_eco_*) and spare cells (spare_*) are
# marked 1.5 um larger than they are, so that they show at this scale. Spare
# cells that a metal-only ECO has put to use (USED_SPARES, names separated by
# blanks) are marked 3 um larger, in their own colour.
used_spares = set(os.environ.get("USED_SPARES", "").split())
eco_boxes = []
spare_boxes = []
used_boxes = []
for instance in top.each_inst():
    box = instance.bbox()
    name = str(instance.property(1) or "")
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
    if name.startswith("order_eco_"):
        eco_boxes.append(box.enlarged(1500, 1500))
    elif name in used_spares:
        used_boxes.append(box.enlarged(3000, 3000))
    elif name.startswith("spare_"):
        spare_boxes.append(box.enlarged(1500, 1500))
if eco_boxes:
    eco_layer = layout.layer(203, 0, "ECO")
    for box in eco_boxes:
        top.shapes(eco_layer).insert(box)
if spare_boxes:
    spare_layer = layout.layer(204, 0, "SPARE")
    for box in spare_boxes:
        top.shapes(spare_layer).insert(box)
if len(used_boxes) != len(used_spares):
    raise SystemExit(f"layout_png: {len(used_boxes)} of the {len(used_spares)} used spare cells found")
if used_boxes:
    used_layer = layout.layer(205, 0, "USED")
    for box in used_boxes:
        top.shapes(used_layer).insert(box)

# STYLES
# Later entries are drawn over earlier ones: macro and cell areas, signal
# wiring on M5 to M7, then the macro and die outlines. The grid (straps on
# M5 to M9 every 5.4 um or less) would cover the whole core, so only its M8
# straps are drawn, as outlines; runs/ir_map.png shows the grid.
styles = [
    ("MACROS", 0, "#dce6f2", "#dce6f2", 1, 0),
    ("CELLS", 0, "#f0f0f0", "#c4c4c4", 1, 0),
    ("M5", 0, "#6fa8dc", "#6fa8dc", 1, 0),
    ("M6", 0, "#6aa84f", "#6aa84f", 1, 0),
    ("M7", 0, "#e69138", "#e69138", 1, 0),
    ("M8", 5, "#c0504d", "#d99694", 1, 1),
    ("MACROS", 0, "#1f3864", "#1f3864", 2, 1),
    ("DIE", 0, "#000000", "#000000", 1, 1),
]
if spare_boxes:
    styles.append(("SPARE", 0, "#7030a0", "#7030a0", 1, 0))
if eco_boxes:
    styles.append(("ECO", 0, "#e00000", "#e00000", 1, 0))
if used_boxes:
    styles.append(("USED", 0, "#00a651", "#00a651", 1, 0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
target = view.cellview(index).layout()
for name, datatype, fill, frame, width, pattern in styles:
    found = None
    for layer_index in target.layer_indexes():
        info = target.get_info(layer_index)
        if info.name == name and info.datatype == datatype:
            found = info
    if found is None:
        raise SystemExit(f"layout_png: no layer {name}/{datatype} in {os.environ['DEF']}")
    props = lay.LayerPropertiesNode()
    props.source = f"{found.layer}/{found.datatype}@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1300, 670)
