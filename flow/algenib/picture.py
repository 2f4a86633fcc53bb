import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = 1200

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
    os.path.join(os.path.dirname(os.path.abspath(def_file)), "views", "beam_channel.lef"),
]

config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# one layer for each kind of instance, drawn from the cells' outlines
kinds = {
    "pad ring": (1, 0xc8c8c8),
    "partition": (2, 0x6f8fb0),
    "fifo": (3, 0x8fb06f),
    "cells": (4, 0xd06040),
    "supply straps": (5, 0xb0a070),
    "die": (6, 0x303030),
    "lane pads": (7, 0xd02020),
}
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("algenib")
layers = {kind: picture.layer(number, 0) for kind, (number, _) in kinds.items()}

def kind_of(name):
    if name == "beam_channel":
        return "partition"
    if name.startswith("RM_IHPSG13"):
        return "fifo"
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        return "pad ring"
    return "cells"

for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    box = instance.bbox()
    canvas.shapes(layers[kind_of(instance.cell.name)]).insert(box)

# the top's own TopMetal2 supply straps, for the grid's pitch
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name.startswith("TopMetal2"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["supply straps"]).insert(shape.bbox())

canvas.shapes(layers["die"]).insert(top.bbox())

# a red bar under each channel's lane pads, since the picture shows no labels
with open(def_file) as file:
    text = file.read()
bounds = top.bbox()
depth = bounds.height() // 60
for lane in range(4):
    xs = [int(x) for x in re.findall(rf"^\s*- u_pad_lane{lane}_\S+ sg13g2_IOPad\S* \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)", text, re.M)]
    if xs:
        canvas.shapes(layers["lane pads"]).insert(db.Box(min(xs), bounds.bottom - 2 * depth, max(xs) + depth, bounds.bottom - depth))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (number, colour) in kinds.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x303030 if kind in ("pad ring", "partition", "fifo") else colour
    properties.dither_pattern = {"die": 1, "supply straps": 5}.get(kind, 0)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(canvas.dbbox()).enlarged(20, 20))
bounds = canvas.dbbox()
height = round(width * (bounds.height() + 40) / (bounds.width() + 40))
view.save_image(png_file, width, height)
