import os

import pya

image_width = int(width)
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]

# LOAD
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in lef_names]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_via_geometry = False
config.produce_labels = False
config.instance_property_name = "name"

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(index).layout()
view.clear_layers()

# The die outline, the ports and the SRAM outlines move to layers of their
# own, so that they can be drawn apart from the cells and their pins.
outline = layout.find_layer("OUTLINE")
die = layout.layer(pya.LayerInfo(1000, 0, "DIE"))
sram = layout.layer(pya.LayerInfo(1001, 0, "SRAM"))
port = layout.layer(pya.LayerInfo(1002, 0, "PORT"))
top = layout.top_cell()
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for name in ("M4.PIN", "M5.PIN"):
    top.shapes(port).insert(top.shapes(layout.find_layer(name)))
for cell in layout.each_cell():
    if cell.name.startswith("fakeregfile"):
        cell.shapes(sram).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

# Spare cells are marked in the top cell by their instance names.
spare = layout.layer(pya.LayerInfo(1003, 0, "SPARE"))
for inst in top.each_inst():
    name = inst.property("name")
    if name and str(name).startswith("spare_"):
        top.shapes(spare).insert(inst.bbox())

# LAYERS
# Halos are hatched, cells are light boxes and pins bold.
styles = {
    "DIE": ("#000000", 1, 1),
    "OUTLINE": ("#8fa3b8", 0, 0),
    "SRAM": ("#3c4a5c", 0, 1),
    "SPARE": ("#c2185b", 0, 1),
    "BLOCKAGE": ("#e0a800", 5, 1),
    "PORT": ("#0b8a3e", 0, 2),
}
for name, (color, pattern, line) in styles.items():
    for info in layout.layer_infos():
        if info.name != name:
            continue
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = pattern
        props.width = line
        props.name = name
        view.insert_layer(view.end_layers(), props)

view.max_hier()
box = layout.top_cell().dbbox().enlarged(1.0, 1.0)
height = int(image_width * box.height() / box.width()) + 1
view.save_image_with_options(png_file, image_width, height, 0, 3, 0, box, False)
