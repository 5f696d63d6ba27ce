import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# PLACED TOP
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    lane_lef,
]
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(layout, options)
chip = placed.top_cell()

# PICTURE LAYOUT
# Every instance is drawn as a filled outline, one colour per kind, because the full cell
# views turn into noise at this size. The grid's vias come in as cells too and are left out.
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
top = picture_layout.create_cell("simcoe_bf")
kinds = {
    "cells": 0x6f8fc0,
    "sram": 0x808080,
    "lane": 0x3c9a50,
    "pad": 0xd08020,
    "outline": 0x000000,
}
layers = {name: picture_layout.layer(number, 0, name) for number, name in enumerate(kinds, 1)}
for instance in chip.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "sram"
    elif name == "bf_lane":
        kind = "lane"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        kind = "cells"
    else:
        continue
    top.shapes(layers[kind]).insert(instance.bbox())
top.shapes(layers["outline"]).insert(chip.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture_layout, False)
view.clear_layers()
for number, (name, colour) in enumerate(kinds.items(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 800)
