import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, nets_file, netlist_report, partition_lef, png_file = sys.argv[1:6]
width = 1200

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
    partition_lef,
]
names = {line.strip() for line in open(nets_file) if line.strip()}

config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.net_property_name = "net"
config.instance_property_name = "instance"
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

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
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("revision1")
layers = {kind: picture.layer(number, 0) for kind, (number, _) in kinds.items()}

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
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1 if kind in ("cells", "partition", "spares") else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
bounds = area.to_dtype(placed.dbu).enlarged(40, 40)
view.zoom_box(bounds)
height = round(width * bounds.height() / bounds.width())
view.save_image(png_file, width, height)
print(f"rerouted wires drawn over {bounds.width():.0f} x {bounds.height():.0f} um")
