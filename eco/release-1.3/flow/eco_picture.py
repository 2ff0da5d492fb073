import re
import sys

import klayout.db as db
import klayout.lay as lay

from def_wiring import net_entries, wiring

definition, nets_file, png = sys.argv[1:4]
lefs = sys.argv[4:]

with open(nets_file) as file:
    rerouted = set(file.read().split())

# MACRO OUTLINES
sizes = {}
for lef in lefs:
    with open(lef) as file:
        text = file.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

with open(definition) as file:
    text = file.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpd_top_eco")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(["M1", "M2", "M3", "M4", "M5"])}
top.shapes(die_layer).insert(db.DBox(*die))

# MACROS AND THE SPARES THAT THE PATCH USES
# A spare is used when one of its pins is on a net that the patch changed, its tie net aside.
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
places = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components,
                                     re.M):
    places[name] = (master, int(x) / units, int(y) / units)
    if master in sizes:
        width, height = sizes[master]
        top.shapes(macro_layer).insert(db.DBox(int(x) / units, int(y) / units, int(x) / units + width,
                                               int(y) / units + height))

# WIRES OF THE REROUTED NETS
used = set()
for name, entry in net_entries(text):
    if name not in rerouted:
        continue
    for instance in re.findall(r"\( (spare_\S+) \S+ \)", entry.split("+ ROUTED")[0]):
        if not re.match(r"spare_\d+_(lo|hi)$", name):
            used.add(instance)
    for layer, points in wiring(entry):
        if layer in wire_layers and len(points) > 1:
            top.shapes(wire_layers[layer]).insert(db.DPath([db.DPoint(x / units, y / units) for x, y in points], 0.6))

for instance in used:
    master, x, y = places[instance]
    top.shapes(spare_layer).insert(db.DBox(x - 0.8, y - 0.8, x + 1.6, y + 1.6))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# The view takes a layout from a file, so the drawing is written beside the picture first.
drawing = re.sub(r"\.png$", "", png) + ".gds"
layout.write(drawing)
index = view.load_layout(drawing, True)
view.max_hier()
colours = {die_layer: 0x000000, macro_layer: 0x9a9a9a, spare_layer: 0xd01010}
colours.update({wire_layers["M1"]: 0x606060, wire_layers["M2"]: 0x1060d0, wire_layers["M3"]: 0x10a040,
                wire_layers["M4"]: 0xe08000, wire_layers["M5"]: 0x8030c0})
for layer_index, colour in colours.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if layer_index in (die_layer, macro_layer) else 0
    properties.transparent = layer_index in (die_layer, macro_layer)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(png, 1400, int(1400 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
print(f"{png}: {len(rerouted)} nets, {len(used)} spares")
