import argparse
import os
import subprocess
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the streamed design, for its outline")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.gds}")
    die = top.dbbox()

    # the kit's script needs its technology and PCell library
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))

    # The PCell takes its width along y and its length along x, and the script passes 'width' to
    # the width, so the die's height goes in as width.
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "libs.tech/klayout/tech/scripts/sealring.py"),
               "-rd", f"width={die.height():.3f}", "-rd", f"height={die.width():.3f}",
               "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}", "-rd", f"output={os.path.abspath(args.out)}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(args.out):
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("error: sealring.py failed")

    seal = db.Layout()
    seal.read(args.out)
    seal_top = seal.top_cell()
    boundary = seal.find_layer(39, 4)
    outline = db.Region(seal_top.begin_shapes_rec(boundary)) if boundary is not None else db.Region()
    if seal_top.dbbox() != die or outline.bbox().to_dtype(seal.dbu) != die:
        os.remove(args.out)
        sys.exit(f"error: seal ring {seal_top.dbbox()} (boundary {outline.bbox().to_dtype(seal.dbu)}) does not match the die {die}")
    print(f"seal ring {die.width():.3f} x {die.height():.3f} um, {seal.cells()} cells")


if __name__ == "__main__":
    main()
