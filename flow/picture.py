import os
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
box = view.cellview(0).layout().top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
