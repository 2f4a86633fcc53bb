import re
import sys

import klayout.db as db

# the layout's extent must be the abstract's outline
path, top, lef = sys.argv[1:4]
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef).read(), re.MULTILINE)
if not size:
    print(f"FAIL read_back: no SIZE in {lef}")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"FAIL read_back: {path}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL read_back: {path} has top cells {tops}, not {top}")
    sys.exit(1)
box = layout.top_cell().dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    print(f"FAIL read_back: {path} spans {box.width():.2f} x {box.height():.2f} um, its abstract {width:.2f} x {height:.2f} um")
    sys.exit(1)
print(f"read {path}: top {top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, {layout.layers()} layers")
