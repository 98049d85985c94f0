import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG LEF...
# draws every placed instance as a box, coloured by the unit its name starts with

source = sys.argv[1]
picture = sys.argv[2]
lefs = sys.argv[3:]

sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

groups = [
    ("macro", 0x404040),
    ("u_flit_packer", 0x2f7fd0),
    ("u_crc64", 0xd04040),
    ("u_fec_encoder", 0xe08020),
    ("u_replay", 0x30a050),
    ("u_tx_output", 0x8040c0),
    ("u_credit_arbiter", 0x20b0b0),
    ("u_fab_ingress", 0xc0a000),
    ("u_vc_queue", 0x806020),
    ("other", 0xb0b0b0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
die_layer = layout.layer(100, 0)

units = 1000.0
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(source) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
scale = 1000.0 / units
top.shapes(die_layer).insert(db.Box(*[int(int(value) * scale) for value in die.groups()]))

components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
for record in components.split(";"):
    match = placed.search(" ".join(record.split()))
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90", "W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith("fake"):
        group = "macro"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        group = next((key for key, _ in groups if name.startswith(key) or name.startswith("\\" + key)), "other")
    left = int(int(x) * scale)
    bottom = int(int(y) * scale)
    top.shapes(layers[group]).insert(db.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for name, colour in groups + [("die", 0x000000)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{100 if name == 'die' else layers[name] + 1}/0@1" if name == "die" else f"{[g for g, _ in groups].index(name) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
