import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in lefs]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "KEEPOUT"
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# The picture is drawn from a flat copy: cells as filled boxes, macros and
# taps apart from the logic, and the straps and pins as read.
picture = pya.Layout()
picture.dbu = layout.dbu
flat = picture.create_cell(top.name)
shown = {}
for name in ["CELL", "TAP", "KEEPOUT", "MACRO", "M5", "M6", "M5.PIN", "M6.PIN"]:
    shown[name] = picture.layer(pya.LayerInfo(len(shown) + 1, 0, name))
for instance in top.each_inst():
    name = instance.cell.name
    group = "MACRO" if name.startswith("fakeregfile") else "TAP" if name.startswith("TAPCELL") else "CELL"
    flat.shapes(shown[group]).insert(instance.bbox())
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in shown:
        flat.shapes(shown[name]).insert(top.shapes(index))
flat.shapes(picture.layer(pya.LayerInfo(99, 0, "DIE"))).insert(top.bbox())

# VIEW
colours = {"CELL": 0x9a9a9a, "TAP": 0x505050, "KEEPOUT": 0xd04040, "MACRO": 0x3070d0,
           "M5": 0x40b040, "M6": 0xc0a030, "M5.PIN": 0xff00ff, "M6.PIN": 0xff8000, "DIE": 0x000000}
picture_view = pya.LayoutView()
picture_view.show_layout(picture, False)
picture_view.clear_layers()
for info in picture.layer_infos():
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colours[info.name]
    node.frame_color = colours[info.name]
    node.dither_pattern = {"KEEPOUT": 5, "DIE": 1}.get(info.name, 0)
    picture_view.insert_layer(picture_view.end_layers(), node)
picture_view.set_config("background-color", "#ffffff")
picture_view.set_config("grid-visible", "false")
picture_view.max_hier()
picture_view.zoom_fit()
picture_view.save_image(os.environ["IMAGE_PNG"], 1200, 1120)
