import argparse
import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gds"))
import fill  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="filled GDS of the released masks")
    parser.add_argument("--refilled", required=True, help="the revision, filled on the changed metals alone")
    parser.add_argument("--layers", default="", help="the metals filled again, as given to fill.py")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    refilled_names = {name.strip() for name in args.layers.split(",") if name.strip()}
    fill_layers = {"Activ": fill.ACTIV, "GatPoly": fill.GATPOLY}
    fill_layers.update({name: (spec["layer"], 22) for name, spec in fill.METALS.items()})
    unknown = refilled_names - set(fill_layers)
    if unknown:
        sys.exit(f"error: unknown fill layers {' '.join(sorted(unknown))}")

    base = db.Layout()
    base.read(args.base)
    layout = db.Layout()
    layout.read(args.refilled)
    base_top = base.cell(args.top)
    top = layout.cell(args.top)
    if base_top is None or top is None:
        sys.exit(f"error: no cell {args.top} in {args.base} or {args.refilled}")
    if base.dbu != layout.dbu:
        sys.exit(f"error: database units differ, {base.dbu} and {layout.dbu}")

    # Fill lies flat in the top cell alone, so the layers not filled again take the base's top-cell
    # shapes on their fill datatype, and the revision must hold none there yet.
    problems = []
    for name, key in fill_layers.items():
        base_index = base.find_layer(*key)
        base_shapes = base_top.shapes(base_index) if base_index is not None else None
        shapes = top.shapes(layout.layer(*key))
        if name in refilled_names:
            base_count = base_shapes.size() if base_shapes is not None else 0
            print(f"{name:10s} {key[0]}/{key[1]} filled again: {shapes.size()} shapes, {base_count} in the base")
            continue
        if not shapes.is_empty():
            problems.append(f"{name} {key[0]}/{key[1]} already holds {shapes.size()} shapes in {args.refilled}")
            continue
        if base_shapes is None or base_shapes.is_empty():
            problems.append(f"{name} {key[0]}/{key[1]} holds no fill in {args.base}")
            continue
        shapes.insert(base_shapes)
        print(f"{name:10s} {key[0]}/{key[1]} kept from the base: {shapes.size()} shapes")
    if problems:
        sys.exit("\n".join(f"error: {problem}" for problem in problems))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
