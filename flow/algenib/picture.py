import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gds"))
from layout_picture import new_picture, read_top_def, save_picture  # noqa: E402

def_file, png_file = sys.argv[1], sys.argv[2]
width = 1200

placed, top = read_top_def(def_file, os.path.join(os.path.dirname(os.path.abspath(def_file)), "views", "beam_channel.lef"))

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
picture, canvas, layers = new_picture(placed, "algenib", kinds)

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

def style(kind, colour):
    frame = 0x303030 if kind in ("pad ring", "partition", "fifo") else colour
    return frame, {"die": 1, "supply straps": 5}.get(kind, 0), 1

bounds = canvas.dbbox()
height = round(width * (bounds.height() + 40) / (bounds.width() + 40))
save_picture(picture, kinds, style, db.DBox(bounds).enlarged(20, 20), png_file, width, height)
