"""Draws a small picture of a GDS for the README (doc/layout.png)."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()

# M3 to M5 and M7 only: the supply mesh on M8 and M9 would cover the rest.
shown = {(30, 0), (40, 0), (50, 0), (70, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
