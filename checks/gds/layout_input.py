"""Opening a GDS for the project's own layout checks: the layout at a 1 nm database unit, its top cell and one
layer. Each of them missing fails the check that asked, by its name."""
import sys

import klayout.db as db


def open_layer(gds, top_name, layer_text, check):
    layout = db.Layout()
    layout.read(gds)
    if abs(layout.dbu - 0.001) > 1e-12:
        sys.exit(f"FAIL {check}: database unit {layout.dbu} um, not 0.001")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL {check}: no cell {top_name} in {gds}")
    layer, datatype = (int(number) for number in layer_text.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"FAIL {check}: no layer {layer_text} in {gds}")
    return layout, top, index
