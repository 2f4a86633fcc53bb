import argparse
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    parser.add_argument("--dx", type=float, required=True, help="um")
    return parser.parse_args()


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.input)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"error: no cell {args.cell} in {args.input}")
    layer, datatype = (int(number) for number in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    shapes = [shape for shape in cell.shapes(index).each() if not shape.is_text()] if index is not None else []
    if not shapes:
        sys.exit(f"error: cell {args.cell} holds no shape on {args.layer}")

    # the lowest, then leftmost shape
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left))
    before = shape.dbbox()
    shape.transform(db.DTrans(args.dx, 0))
    print(f"moved a {args.layer} shape of {args.cell} from {before} to {shape.dbbox()}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
