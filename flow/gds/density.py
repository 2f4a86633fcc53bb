import argparse
import sys

import klayout.db as db

# drawn and fill datatypes of each layer, as the kit's density deck joins them
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.gds}")
    outline = top.bbox()
    area = outline.width() * outline.height()

    print(f"{args.top} {outline.width() * layout.dbu:.2f} x {outline.height() * layout.dbu:.2f} um")
    for name, number in LAYERS.items():
        processor = db.TilingProcessor()
        processor.tile_size(200, 200)
        processor.threads = args.threads
        processor.dbu = layout.dbu
        for role, datatype in (("drawn", 0), ("fill", 22)):
            processor.input(role, top.begin_shapes_rec(layout.layer(number, datatype)))
        receiver = Sum()
        processor.output("covered", receiver)
        processor.queue("_output(covered, ((drawn + fill) & _tile).area(_tile.bbox))")
        processor.execute(f"density of {name}")
        print(f"{name:10s} {receiver.total / area * 100:6.2f}%")


if __name__ == "__main__":
    main()
