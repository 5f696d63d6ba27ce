import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# PLACED LANE
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
]
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(layout, options)
lane = placed.top_cell()

# PICTURE LAYOUT
# Cells are drawn as filled outlines, with signal wires, the supply straps
# and pins on top, because the full cell views turn into noise at this size.
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
top = picture_layout.create_cell("bf_lane")
cells = picture_layout.layer(1000, 0, "cells")
for instance in lane.each_inst():
    top.shapes(cells).insert(instance.bbox())
drawn = {}
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Metal3.PIN"):
        drawn.setdefault(info.name, picture_layout.layer(len(drawn) + 1, 0, info.name))
        top.shapes(drawn[info.name]).insert(lane.shapes(index))
outline = picture_layout.layer(999, 0, "outline")
top.shapes(outline).insert(lane.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture_layout, False)
view.clear_layers()
colours = {
    "cells": 0x8fa8c8,
    "outline": 0x000000,
    "Metal2": 0xb0d8b0,
    "Metal3": 0xe0b8b8,
    "Metal4": 0xb8b8e0,
    "Metal5": 0xd8a000,
    "TopMetal1": 0xc02020,
}
order = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Metal3.PIN"]
layers = [cells, outline] + [drawn[name] for name in order if name in drawn]
for layer in layers:
    info = picture_layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    colour = colours.get(info.name, 0x208020)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if info.name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = lane.bbox()
width = 800
height = round(width * box.height() / box.width())
view.save_image(picture, width, height)
