import sys

import klayout.db as db
import klayout.lay as lay

# usage: routed_picture.py GDS PNG [X1 Y1 X2 Y2]
# draws the routing layers of the final GDS, lower metals lighter, the whole die or
# the window given in um

source = sys.argv[1]
picture = sys.argv[2]

# ASAP7 GDS layer numbers
layers = [
    ("M2", 20, 0xc8c8c8),
    ("M3", 30, 0x9ecae1),
    ("M4", 40, 0x74c476),
    ("M5", 50, 0xfd8d3c),
    ("M6", 60, 0xde2d26),
    ("M7", 70, 0x756bb1),
    ("M8", 80, 0x404040),
    ("M9", 90, 0x202020),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(source, True)
view.max_hier()
view.clear_layers()
for name, number, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    # signal layers solid, the top supply straps as outlines over them
    props.dither_pattern = 1 if name in ("M8", "M9") else 0
    props.width = 1
    props.name = name
    view.insert_layer(view.end_layers(), props)
if len(sys.argv) == 7:
    x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])
    view.zoom_box(db.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(picture, 1600, 1100)
print(f"wrote {picture}")
