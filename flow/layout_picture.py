import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, definition, png = sys.argv[1:4]
lefs = sys.argv[4:]

# MACRO OUTLINES
# The SRAMs and the PHY have no layout in the GDS, so their outlines come from the LEF.
outlines = {}
for lef in lefs:
    with open(lef) as file:
        text = file.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        outlines[name] = db.DBox(0, 0, float(width), float(height))

# INSTANCE NAMES
# A DEF component is placed by the lower left corner of its outline.
names = {}
with open(definition) as file:
    for line in file:
        found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if found and found.group(2) in outlines:
            names[found.group(2), int(found.group(3)), int(found.group(4))] = found.group(1)
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])

# LAYOUT
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox_per_layer(layout.find_layer(235, 0))
partition_layer = layout.layer(1000, 0)
label_layer = layout.layer(1001, 0)
pin_layer = layout.layer(1002, 0)
hard_layer = layout.layer(1003, 0)
row_layer = layout.layer(1004, 0)
plate_layer = layout.layer(1005, 0)


def label(text, box, position):
    # Text runs along the longer side of the box and shrinks to fit it. A white plate keeps it legible over
    # the cells.
    upright = box.height() > 1.5 * box.width()
    length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    size = min(0.025 * die.width(), length / len(text), 0.6 * across)
    place = db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, position - db.DPoint())
    shape = db.DText(text, place)
    shape.size = size
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(shape)
    half = 0.45 * size * len(text) + 0.3 * size
    top.shapes(plate_layer).insert(place * db.DBox(-half, -0.75 * size, half, 0.75 * size))


# ROWS
# The outlines of all cells, fill cells included, merge into the rows.
rows = db.Region(top.begin_shapes_rec(layout.find_layer(100, 0))).merged()
top.shapes(row_layer).insert(rows)

# MACROS
# The SRAMs and the PHY are empty cells in the GDS and get a tint, while a lane is drawn from its own layout.
labelled = 0
macros = top.begin_instances_rec()
while not macros.at_end():
    master = macros.inst_cell()
    if master.name in outlines:
        box = (macros.dtrans() * macros.inst_dtrans()) * outlines[master.name]
        top.shapes(hard_layer if master.is_empty() else partition_layer).insert(box)
        name = names.get((master.name, round(box.left * units), round(box.bottom * units)))
        if name:
            # The SRAM wrappers' inner instances are left out of the name.
            parts = [part for part in name.split(".") if part not in ("u_ram", "u_sram")]
            # A lane's name goes near its foot, clear of its SRAMs.
            foot = db.DPoint(box.center().x, box.bottom + 0.15 * box.height())
            label(parts[-1], box, box.center() if master.is_empty() else foot)
            labelled += 1
    macros.next()

# PINS
# A pin is a fraction of a pixel wide, so each is marked by a larger square.
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 251:
        continue
    for shape in top.shapes(index).each():
        center = shape.dbbox().center()
        if min(center.x - die.left, die.right - center.x, center.y - die.bottom, die.top - center.y) < 0.5:
            top.shapes(pin_layer).insert(db.DBox(center, center).enlarged(0.004 * die.width()))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.max_hier()
for cell in layout.each_cell():
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell.name):
        view.hide_cell(cell.cell_index(), index)
view.clear_layers()


def show(source, color, width=1, dither=1, levels=None):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = width
    if levels is not None:
        properties.set_upper_hier_level(levels, False)
    view.insert_layer(view.end_layers(), properties)


# LAYERS
# Each layer is drawn over the ones before it. Metals are taken from the top cell alone, so that a lane's
# routing does not cover the top picture.
show("1003/0", 0xdce6f2, dither=0)
show("1004/0", 0xeeeeee, dither=0)
show("40/0", 0x90b8e8, levels=1)
show("50/0", 0xf2c688, levels=1)
show("60/0", 0x96d2a8, levels=1)
show("70/0", 0xe0b0e0, levels=1)
show("100/0", 0xc4c4c4, dither=0)
show("235/0", 0x202020, 2)
show("1003/0", 0x305080, 2)
show("1000/0", 0x202020, 3)
show("1002/0", 0xd02020, dither=0)
show("1005/0", 0xffffff, dither=0)
show("1001/0", 0x000000)

# IMAGE
margin = 0.02 * die.width()
frame = die.enlarged(margin, margin)
scale = min(1200 / frame.width(), 900 / frame.height())
width = round(scale * frame.width())
height = round(scale * frame.height())
view.save_image_with_options(png, width, height, 0, 1, 0, frame, False)
print(f"wrote {png}: {width} x {height} px, {labelled} macros named")
