import argparse
import sys

import klayout.db as db

from layout_input import open_layer

# The kit's rule TM2.bR (its layout rules, section TopMetal2): TopMetal2 lines stand at least 5.0 um apart
# where at least one of them is wider than 5.0 um and they run side by side for more than 50.0 um. The kit's
# KLayout deck reads the rule as the separation between TopMetal2 and the wide parts of the same layer, and in a
# probe here it found no marker between two lines 10 um wide and 4 um apart, since both lie on both of its
# layers; the sign-off command did not show the rule. This check takes every space below 5.0 um with a
# projection over 50.0 um on the merged layer, as the deck's projection limit does, and counts it where either
# edge lies on a part wider than 5.0 um, found by sizing down and up by half that width, as the deck does.
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", default="134/0", help="LAYER/DATATYPE, TopMetal2 drawing")
    parser.add_argument("--show", type=int, default=20, help="markers printed")
    return parser.parse_args()


def on_wide(edge, wide_edges):
    return (db.Edges([edge]) & wide_edges).length() > 0


def main():
    args = parse_args()
    layout, top, index = open_layer(args.gds, args.top, args.layer, "wide space")

    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        sys.exit(f"FAIL wide space: no shape on {args.layer} below {args.top}")
    dbu = layout.dbu
    half = round(WIDTH_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = region.space_check(round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                               round(RUN_UM / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        if on_wide(pair.first, wide_edges) or on_wide(pair.second, wide_edges):
            box = pair.bbox()
            run = max(pair.first.length(), pair.second.length()) * dbu
            markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu, run))

    print(f"{region.count()} merged shapes on {args.layer} below {args.top}, {wide.count()} parts wider than "
          f"{WIDTH_UM} um, {pairs.count()} spaces below {SPACE_UM} um over more than {RUN_UM} um")
    for x, y, space, run in sorted(markers)[:args.show]:
        print(f"  TM2.bR at ({x:.2f}, {y:.2f}): space {space:.3f} um over {run:.2f} um")
    if markers:
        sys.exit(f"FAIL wide space: {len(markers)} markers of TM2.bR in {args.top}")
    print("PASS wide space: TM2.bR 0 markers")


main()
