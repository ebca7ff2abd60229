"""Picture of the routed partition: SRAMs, ports, and the cells coloured by unit, with a key. The
ECO's own gates (eco_*) are drawn in black.

Flat synthesis keeps the unit's name (u_* or g_lane[i]) only in register names, so gates, tree
and hold buffers stay grey."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram_256x64.lef",
    )
]
config.instance_property_name = "name"
config.produce_special_routing = False
config.produce_routing = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# units by the first part of the instance name, largest first
skipped = re.compile(r"^(TAPCELL|FILLER|DECAP)")
members = {}
srams = []
for instance in top.each_inst():
    master = instance.cell.name
    if skipped.match(master):
        continue
    name = (instance.property("name") or "").replace("\\", "")
    if master.startswith("fakeram"):
        unit = "SRAMs"
        srams.append((name.split(".")[0], instance.bbox()))
    elif re.match(r"(u_|g_lane\[)", name) and "." in name:
        unit = name.split(".")[0]
    elif name.startswith("hold"):
        unit = "hold buffers"
    elif name.startswith("eco_"):
        unit = "ECO cells"
    else:
        unit = "other cells"
    members.setdefault(unit, []).append(instance.bbox())
fixed = ("SRAMs", "hold buffers", "other cells", "ECO cells")
named = sorted((unit for unit in members if unit not in fixed), key=lambda unit: -len(members[unit]))

palette = [
    0xE6550D, 0x9E6BD0, 0xC7A000, 0x1B9E77, 0xE31A1C, 0x17BECF, 0x2CA02C, 0xF781BF, 0x8C564B, 0x6A3D9A,
    0xB15928, 0x66A61E, 0xE7298A, 0x1F78B4, 0xFF7F00, 0x00CED1, 0xA6761D, 0xBC80BD, 0x33A02C, 0xFB9A99,
]
colours = {"SRAMs": 0x3A62B8, "hold buffers": 0x4D4D4D, "other cells": 0xDADADA, "ECO cells": 0x000000}
colours.update({unit: palette[index % len(palette)] for index, unit in enumerate(named)})
# the late change's gates, drawn last so that they stand out
eco = ["ECO cells"] if "ECO cells" in members else []
order = ["other cells", "hold buffers", "SRAMs"] + list(reversed(named)) + eco

picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {unit: picture.layer(index + 1, 0, unit) for index, unit in enumerate(order)}
outline = picture.layer(100, 0, "outline")
pins = picture.layer(101, 0, "pins")
labels = picture.layer(102, 0, "labels")
sram_labels = picture.layer(103, 0, "sram labels")
die = top.bbox()
cell.shapes(outline).insert(die)
for unit in order:
    for box in members.get(unit, []):
        cell.shapes(layers[unit]).insert(box)

# Pins are a tenth of a micron wide, so each gets a marker of 1.5 um.
marker = int(0.75 / source.dbu)
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.name.endswith(".PIN") and info.name.split(".")[0] in ("M4", "M5"):
        for shape in top.shapes(layer_index).each():
            centre = shape.bbox().center()
            cell.shapes(pins).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

# SRAM names, upright along the tall macros
font = db.TextGenerator.default_generator()
for name, box in srams:
    text = font.text(name, source.dbu, 4.0)
    if box.height() > box.width():
        text.transform(db.Trans(db.Trans.R90))
    text.move(box.center() - text.bbox().center())
    cell.shapes(sram_labels).insert(text)

# key beside the east edge
step = int(7 / source.dbu)
size = int(4.5 / source.dbu)
x = die.right + int(6 / source.dbu)
y = die.top - size
for unit in ["SRAMs", "ports"] + named + ["hold buffers", "other cells"] + eco:
    layer = pins if unit == "ports" else layers[unit]
    cell.shapes(layer).insert(db.Box(x, y, x + size, y + size))
    text = font.text(unit, source.dbu, 3.6)
    text.move(db.Vector(x + size + int(2.5 / source.dbu), y + (size - text.bbox().height()) // 2) - text.bbox().p1)
    cell.shapes(labels).insert(text)
    y -= step

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()

colours["outline"] = 0x000000
colours["pins"] = 0xFF0000
colours["sram labels"] = 0xFFFFFF
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = iterator.current().source_name
    colour = colours.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
extent = cell.bbox()
view.save_image(image_file, round(1030 * extent.width() / extent.height()), 1000)
