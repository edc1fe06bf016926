# ==============================================================================
# gds_picture.py : small PNG of a GDS, drawn by KLayout
# ==============================================================================
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# The upper signal layers only: at a few pixels a micron M2 to M4 fill the
# standard-cell area solid and hide the rest.
metals = [
    (50, "M5", "#a040ff"),
    (60, "M6", "#20c0c0"),
    (70, "M7", "#ff6040"),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()

for layer, name, color in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = layout.top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture {png} {width} x {height}")
