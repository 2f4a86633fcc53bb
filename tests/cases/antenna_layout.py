import sys

import klayout.db as db

# Two gates of 0.5 um2, each on a Metal3 wire of 95 um2 (a ratio of about 190) with an N diffusion of 2 um2
# at its far end. The first joins that diffusion only through Metal4, the second already on Metal2. The
# kit's deck passes both; the stricter reading reports the first alone.
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = \
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)
METAL3_TEXT = (30, 25)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def gate_on_wire(dy, join_layer, label):
    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0 + dy, x1, y1 + dy))

    end = 100.8
    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.8, -0.3, 1.3, 3.0)
    box(CONT, 0.97, 2.5, 1.13, 2.66)
    for layer in (METAL1, METAL2):
        box(layer, 0.85, 2.35, 1.25, 2.8)
    for layer in (VIA1, VIA2):
        box(layer, 0.95, 2.48, 1.14, 2.67)
    box(METAL3, 0.8, 2.3, end, 3.25)
    top.shapes(layout.layer(*METAL3_TEXT)).insert(db.DText(label, db.DTrans(20.0, 2.8 + dy)))

    # driver diffusion, its contact stack up to the joining layer
    box(ACTIV, end - 1, 10, end + 1, 11)
    box(CONT, end - 0.5, 10.4, end - 0.34, 10.56)
    stack = [METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4]
    for layer in stack[:stack.index(join_layer) + 1]:
        if layer in (VIA1, VIA2, VIA3):
            box(layer, end - 0.5, 10.4, end - 0.31, 10.59)
        else:
            box(layer, end - 0.7, 10.2, end - 0.1, 10.8)
    box(join_layer, end - 0.7, 2.3, end - 0.1, 10.8)
    if join_layer == METAL4:
        box(VIA3, end - 0.5, 2.6, end - 0.31, 2.79)
    else:
        box(VIA2, end - 0.5, 2.6, end - 0.31, 2.79)
        box(METAL2, end - 0.7, 2.3, end - 0.1, 3.25)


gate_on_wire(0, METAL4, "late_join")
gate_on_wire(30, METAL2, "early_join")
layout.write(sys.argv[1])
