import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gds"))
from layout_picture import new_picture, read_top_def, save_picture  # noqa: E402

def_file, nets_file, netlist_report, partition_lef, png_file = sys.argv[1:6]
width = 1200

names = {line.strip() for line in open(nets_file) if line.strip()}
placed, top = read_top_def(def_file, partition_lef, properties=True)

# cells in grey, used spares in red, and the wires of the rerouted nets by layer
kinds = {
    "cells": (1, 0xd8d8d8),
    "partition": (2, 0x6f8fb0),
    "spares": (3, 0xd02020),
    "Metal2": (4, 0x2060d0),
    "Metal3": (5, 0x20a040),
    "Metal4": (6, 0xe08000),
    "Metal5": (7, 0x9040c0),
}
picture, canvas, layers = new_picture(placed, "revision1", kinds)

area = db.Box()
for index in placed.layer_indexes():
    info = placed.get_info(index)
    layer = info.name.split(".")[0].split("_")[0] if info.name else ""
    if layer not in kinds:
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in names:
            canvas.shapes(layers[layer]).insert(shape.bbox())
            area += shape.bbox()

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = "partition" if name == "beam_channel" else "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())

spares = {line.split()[0] for line in open(netlist_report) if line.startswith("  spare_")}
for instance in top.each_inst():
    if instance.property("instance") in spares:
        canvas.shapes(layers["spares"]).insert(instance.bbox())

def style(kind, colour):
    return colour, 0, 1 if kind in ("cells", "partition", "spares") else 2

bounds = area.to_dtype(placed.dbu).enlarged(40, 40)
height = round(width * bounds.height() / bounds.width())
save_picture(picture, kinds, style, bounds, png_file, width, height)
print(f"rerouted wires drawn over {bounds.width():.0f} x {bounds.height():.0f} um")
