"""Reading a placed or routed top DEF and drawing a picture of it with KLayout, for the top's placement picture
(flow/algenib/picture.py) and the picture of a metal change."""
import os

import klayout.db as db
import klayout.lay as lay


def read_top_def(def_file, partition_lef, properties=False):
    """The DEF with the kit's LEFs that the top uses and the partition's abstract; each cell is drawn by its
    outline. With properties, each shape carries its net and each instance its name."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [
        f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
        f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
        f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
        partition_lef,
    ]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    if properties:
        config.net_property_name = "net"
        config.instance_property_name = "instance"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    placed = db.Layout()
    placed.read(def_file, options)
    return placed, placed.top_cell()


def new_picture(placed, name, kinds):
    """An empty layout for the picture with one layer for each kind, numbered as in kinds."""
    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell(name)
    layers = {kind: picture.layer(number, 0) for kind, (number, _) in kinds.items()}
    return picture, canvas, layers


def save_picture(picture, kinds, style, box, png_file, width, height):
    """Draws each kind in its colour on white; style(kind, colour) gives the frame colour, the dither pattern
    and the line width. box is the shown area in um."""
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
        properties.frame_color, properties.dither_pattern, properties.width = style(kind, colour)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(png_file, width, height)
