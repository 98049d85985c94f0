import re
import sys

import klayout.db as kdb

lef_path, gds_path, tech_path = sys.argv[1:4]
failures = []

# pin edges and layers
EDGES = [
    ("north", "M5", ["tx_data[*]", "tx_valid", "ck_txf", "ck_txh"]),
    ("south", "M5", ["fab_in_data[*]", "fab_in_valid", "fab_in_vc[*]", "fab_in_cfg", "ck_fab",
                     "cfg_rsp_*", "fab_in_cfg_ready", "fab_in_ready*"]),
    ("west", "M4", ["st_valid", "st_data[*]"]),
    ("east", "M4", ["rst_fab_n", "rst_tx_n", "ck_scan", "scan_mode", "scan_en", "scan_in[*]", "scan_out[*]"]),
]
EDGE_COUNTS = {"north": 515, "south": 558}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TRACK_OFFSET, TRACK_PITCH, TRACK_STEP = 0.016, 0.064, 3
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
GDS_METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_DATATYPES = (0, 251)


def matches(name, pattern):
    # a trailing [*] stands for the bits of a bus
    expression = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
    return re.fullmatch(expression, name) is not None


def read_lef(path):
    macro = {"pins": {}, "obs": {}, "rule_width": {}}
    pin = None
    layer = None
    section = None
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
            if section == "obs" and "DESIGNRULEWIDTH" in words:
                macro["rule_width"][layer] = float(words[words.index("DESIGNRULEWIDTH") + 1])
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                failures.append(f"RECT outside a pin or OBS: {raw.strip()}")
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key in ("MACRO", "FOREIGN", "CLASS", "DIRECTION", "PORT", "END", "VERSION", "BUSBITCHARS",
                     "DIVIDERCHAR", "UNITS", "DATABASE", "ORIGIN", "SYMMETRY", "SITE"):
            pass
        else:
            failures.append(f"unread LEF line: {raw.strip()}")
    if "size" not in macro:
        failures.append("the LEF has no SIZE")
    return macro


def read_layer_rules(path, name):
    text = open(path).read()
    block = re.search(rf"^LAYER {name}\s*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not block:
        sys.exit(f"FAIL {name} is not in {path}")
    body = block.group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1))
    table = [(float(low), float(value)) for low, value in
             re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)\s*;?\s*$", body.split("SPACINGTABLE", 1)[-1], re.M)] \
        if "SPACINGTABLE" in body else []
    return width, spacing, table


def spacing_for(width, spacing, table):
    # a row of the table holds for shapes wider than its width
    value = spacing
    for low, row in table:
        if width > low or low == 0.0:
            value = max(value, row)
    return value


lef = read_lef(lef_path)
die_width, die_height = lef.get("size", (0.0, 0.0))
micron = 1000
to_dbu = lambda value: int(round(value * micron))
die = kdb.Box(0, 0, to_dbu(die_width), to_dbu(die_height))


def region(rects, margin=0.0):
    result = kdb.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(kdb.Box(to_dbu(x1), to_dbu(y1), to_dbu(x2), to_dbu(y2)).enlarged(to_dbu(margin), to_dbu(margin)))
    return result.merged()


# pins on their edges
edge_counts = {}
matched = {}
for name, pin in lef["pins"].items():
    if name in SUPPLIES:
        continue
    rules = [(edge, layer) for edge, layer, patterns in EDGES if any(matches(name, pattern) for pattern in patterns)]
    if len(rules) != 1:
        failures.append(f"pin {name} matches {len(rules)} edges of the plan")
        continue
    edge, layer = rules[0]
    matched.setdefault(edge, []).append(name)
    if not pin["rects"]:
        failures.append(f"pin {name} has no shape")
    for pin_layer, (x1, y1, x2, y2) in pin["rects"]:
        touches = {"north": abs(y2 - die_height) < 1e-4, "south": abs(y1) < 1e-4,
                   "west": abs(x1) < 1e-4, "east": abs(x2 - die_width) < 1e-4}
        if pin_layer != layer:
            failures.append(f"pin {name} is on {pin_layer}, the plan puts the {edge} edge on {layer}")
        if not touches[edge]:
            failures.append(f"pin {name} at ({x1}, {y1}) ({x2}, {y2}) is not on the {edge} edge")
        elif sum(touches.values()) > 1:
            failures.append(f"pin {name} touches more than the {edge} edge")
        if x1 < 0 or y1 < 0 or x2 > die_width or y2 > die_height:
            failures.append(f"pin {name} reaches outside the die")
for edge, layer, patterns in EDGES:
    for pattern in patterns:
        if not any(matches(name, pattern) for name in matched.get(edge, [])):
            failures.append(f"no pin {pattern} on the {edge} edge")
for edge, count in EDGE_COUNTS.items():
    if len(matched.get(edge, [])) != count:
        failures.append(f"{len(matched.get(edge, []))} pins on the {edge} edge, the plan has {count}")

# bit 0 at the west end
for bus, edge in (("tx_data", "north"), ("fab_in_data", "south")):
    bits = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), lef["pins"][name]["rects"][0][1][0])
                  for name in matched.get(edge, []) if name.startswith(bus + "[") and lef["pins"][name]["rects"])
    if any(later[1] <= earlier[1] for earlier, later in zip(bits, bits[1:])):
        failures.append(f"{bus} does not run from bit 0 at the west end eastwards")

# supply pins on M9
for name, use in SUPPLIES.items():
    pin = lef["pins"].get(name)
    if pin is None:
        failures.append(f"no supply pin {name}")
        continue
    if pin["use"] != use:
        failures.append(f"{name} is USE {pin['use']}, not {use}")
    layers = {layer for layer, _ in pin["rects"]}
    if layers != {"M9"}:
        failures.append(f"{name} is on {sorted(layers)}, not on M9 alone")

# reserved M7 tracks
m7_width, m7_spacing, m7_table = read_layer_rules(tech_path, "M7")
obs_m7 = lef["obs"].get("M7", [])
pins_m7 = [rect for pin in lef["pins"].values() for layer, rect in pin["rects"] if layer == "M7"]
if not obs_m7:
    failures.append("no obstruction on M7")
tracks = 0
blocked = []
x = TRACK_OFFSET
while x + m7_width / 2 <= die_width + 1e-9:
    for rect in obs_m7 + pins_m7:
        effective = lef["rule_width"].get("M7", min(rect[2] - rect[0], rect[3] - rect[1]))
        clearance = spacing_for(max(effective, m7_width), m7_spacing, m7_table)
        low, high = x - m7_width / 2 - clearance, x + m7_width / 2 + clearance
        if rect[0] < high - 1e-6 and rect[2] > low + 1e-6:
            blocked.append(f"{x:.3f}")
            break
    tracks += 1
    x += TRACK_PITCH * TRACK_STEP
if blocked:
    failures.append(f"{len(blocked)} of {tracks} reserved M7 tracks are obstructed, first at x = {', '.join(blocked[:5])} um")

# every metal layer obstructed apart from pin access and the reserved tracks
gaps = region([(x - m7_width / 2 - m7_spacing, 0, x + m7_width / 2 + m7_spacing, die_height)
               for x in [TRACK_OFFSET + j * TRACK_PITCH * TRACK_STEP for j in range(tracks)]])
for layer in METALS:
    obs = region(lef["obs"].get(layer, []))
    reach = 1.0 if layer == "M9" else 0.1
    allowed = region([rect for pin in lef["pins"].values() for pin_layer, rect in pin["rects"] if pin_layer == layer], reach)
    if layer == "M7":
        allowed += gaps
    uncovered = kdb.Region(die) - obs - allowed
    if not uncovered.is_empty():
        box = uncovered.bbox()
        failures.append(f"{layer}: {uncovered.area() / micron ** 2:.3f} um2 of the die is neither obstructed nor pin access, "
                        f"within ({box.left / micron}, {box.bottom / micron}) ({box.right / micron}, {box.top / micron})")

# the layout's metal under the abstract's shapes
layout = kdb.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "link_tx":
    failures.append(f"the GDS top cells are {[cell.name for cell in tops]}, not link_tx alone")
else:
    top = tops[0]
    scale = layout.dbu * micron
    for layer in METALS:
        metal = kdb.Region()
        for datatype in GDS_DATATYPES:
            index = layout.find_layer(GDS_METALS[layer], datatype)
            if index is not None:
                metal += kdb.Region(top.begin_shapes_rec(index))
        if scale != 1:
            metal = metal.transformed(kdb.ICplxTrans(scale))
        metal.merge()
        if metal.is_empty():
            failures.append(f"the GDS has no {layer}")
            continue
        pins = region([rect for pin in lef["pins"].values() for pin_layer, rect in pin["rects"] if pin_layer == layer])
        hidden = metal - region(lef["obs"].get(layer, [])) - pins
        if not hidden.is_empty():
            box = hidden.bbox()
            failures.append(f"{layer}: {hidden.count()} pieces of layout metal lie outside the abstract's shapes, "
                            f"within ({box.left / micron}, {box.bottom / micron}) ({box.right / micron}, {box.top / micron})")
        missing = pins - metal
        if not missing.is_empty():
            failures.append(f"{layer}: {missing.count()} pin shapes of the abstract have no metal in the GDS")

pin_count = sum(len(names) for names in matched.values())
print(f"pins on their plan edges: {pin_count} signal pins, " + ", ".join(f"{edge} {len(matched.get(edge, []))}" for edge, _, _ in EDGES))
print(f"reserved M7 tracks checked: {tracks}, obstructed: {len(blocked)}")
for failure in failures:
    print(f"FAIL {failure}")
print("LEF check " + ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
