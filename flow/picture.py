import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# cell views from the kit's LEF, placed shapes from the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name)
     for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef")))]
config.lef_files += [path for path in sys.argv[4:]]
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# a red bar under the lane pins' edge, since the picture shows no labels
with open(def_file) as file:
    text = file.read()
lane_pins = re.findall(r"^\s*- lane_\S+ \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
margin = box.height() * 0.03
if lane_pins:
    scale = layout.dbu
    xs = [int(x) * scale for x, _ in lane_pins]
    ys = [int(y) * scale for _, y in lane_pins]
    marker = layout.layer(999, 0)
    bottom = min(ys) < box.center().y
    edge = box.bottom - margin if bottom else box.top
    layout.top_cell().shapes(marker).insert(db.DBox(min(xs) - margin, edge, max(xs) + margin, edge + margin))
    properties = lay.LayerProperties()
    properties.source = "999/0"
    properties.fill_color = 0xd02020
    properties.frame_color = 0xd02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
box = box.enlarged(0, margin)
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
