import argparse
import re
import sys

from layout_input import open_layer

# The kit's 256x64 SRAM brings 256 Metal1 pin shapes off the 5 nm grid in its cell RM_IHPSG13_1P_BLDRV.
# The sign-off command takes the kit's SRAMs as black boxes, and a partition whose own run passed too, but
# reads inside a partition that failed, where they counted 4,096 markers at the top of the release 1.3
# candidate. The kit's pad cells hold such shapes too (their clamps), and the command takes them as black
# boxes. This check holds every Metal1 pin shape outside the kit's SRAMs and pad cells to the grid.
GRID_DBU = 5
KIT_MACRO = re.compile(r"(RM_IHPSG13_[12]P_\d+x\d+_c2_bm_bist|sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_70x70)$")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", default="8/2", help="LAYER/DATATYPE, Metal1 pin")
    return parser.parse_args()


def main():
    args = parse_args()
    layout, top, index = open_layer(args.gds, args.top, args.layer, "pin grid")

    shapes = 0
    in_macros = 0
    outside = []
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if not shape.is_text() and shape.polygon is not None:
            shapes += 1
            polygon = shape.polygon.transformed(iterator.trans())
            if any(point.x % GRID_DBU or point.y % GRID_DBU for point in polygon.each_point_hull()):
                path = [layout.cell(element.cell_inst().cell_index).name for element in iterator.path()]
                if any(KIT_MACRO.match(name) for name in path):
                    in_macros += 1
                else:
                    box = polygon.bbox()
                    outside.append(f"{layout.cell(iterator.cell_index()).name} at "
                                   f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
        iterator.next()
    if not shapes:
        sys.exit(f"FAIL pin grid: no shape on {args.layer} below {args.top}")
    print(f"{shapes} shapes on {args.layer}, {in_macros} off the grid inside the kit's SRAMs and pad cells, {len(outside)} elsewhere")
    for place in outside[:10]:
        print(f"  off the grid: {place}")
    if outside:
        sys.exit(f"FAIL pin grid: {len(outside)} shapes on {args.layer} off the 5 nm grid outside the kit's SRAMs and pad cells")
    print("PASS pin grid")


main()
