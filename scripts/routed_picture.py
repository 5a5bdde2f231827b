"""Run from the repository as: $PYTHON_EXE scripts/routed_picture.py GDS PNG"""

import sys

import klayout.db as kdb
import klayout.lay as klay

gds, picture = sys.argv[1], sys.argv[2]
width_px = 1600

# GDS layer and colour, lower metals first
metals = [
    ((10, 0), 0x4F8FD8),
    ((30, 0), 0x3CB371),
    ((50, 0), 0xE0A030),
    ((67, 0), 0xC050C0),
    ((126, 0), 0xD04040),
]

source = kdb.Layout()
source.read(gds)
top = source.top_cell()

# wires of the top cell alone, without cell internals, and the macros as outlines
layout = kdb.Layout()
layout.dbu = source.dbu
picture_top = layout.create_cell(top.name)
targets = []
for (layer, datatype), _ in metals:
    index = source.find_layer(layer, datatype)
    target = layout.layer(layer, datatype)
    targets.append(target)
    if index is not None:
        picture_top.shapes(target).insert(top.shapes(index))
outline = layout.layer(235, 0)
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13"):
        picture_top.shapes(outline).insert(inst.bbox())

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for ((layer, datatype), colour), target in zip(metals, targets):
    node = klay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
node = klay.LayerPropertiesNode()
node.source = "235/0@1"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = picture_top.dbbox()
height_px = int(width_px * box.height() / box.width()) + 20
view.save_image(picture, width_px, height_px)
