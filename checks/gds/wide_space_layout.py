import argparse

import klayout.db as db

# The negative case of the wide-space check: five pairs of TopMetal2 lines in the cell wide_space_case. Two
# break the kit's rule TM2.bR: two lines 10 um wide and 4 um apart over 100 um, and a line 10 um wide beside
# one 2 um wide, 4 um apart over 100 um. Three keep it: two wide lines 5 um apart, two wide lines 4 um apart
# over 40 um, and two lines 2 um wide and 3 um apart over 100 um.
PAIRS = [
    # x, width of the lower line, width of the upper line, space, run (um)
    (0, 10, 10, 4, 100),
    (200, 10, 2, 4, 100),
    (400, 10, 10, 5, 100),
    (600, 10, 10, 4, 40),
    (800, 2, 2, 3, 100),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("wide_space_case")
    layer = layout.layer(134, 0)
    for x, lower, upper, space, run in PAIRS:
        cell.shapes(layer).insert(db.DBox(x, 0, x + run, lower))
        cell.shapes(layer).insert(db.DBox(x, lower + space, x + run, lower + space + upper))
    layout.write(args.out)


main()
