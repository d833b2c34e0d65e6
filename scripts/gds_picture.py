#!/usr/bin/env python3
# Draws the routing of a GDS as a small PNG: the kit's M2 to M9 in KLayout's default
# colours, with the cells' own layers left out.
# Run as: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
import sys

import klayout.lay as lay

layout_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_path, True)
view.max_hier()

# the kit's metal layers M2 to M9 are 20, 30, ... 90, datatype 0
shown = {(20 + 10 * k, 0) for k in range(8)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

# the picture takes the top cell's outline, without the labels of the cells' pins
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture_path, width, height)
