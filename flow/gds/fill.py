import argparse
import re
import sys
import time

import klayout.db as db

# fill goes on datatype 22, flat into the design's top cell; box, gap and spaces in um
# The large boxes lie along each layer's routing direction (Metal2 and Metal4 vertical, Metal3 and Metal5
# horizontal), so that they fit between parallel wires. Metal2 to Metal5 then take strips of 1 x 4 um along
# the same direction and last small squares, both 0.42 um from the wires, in the gaps that the large boxes
# leave: on the routed partition the large boxes alone gave 3.6% of Metal2 and 1.2% of Metal3, and the
# top's 800 um windows fell under the deck's 25%.
METALS = {
    "Metal1": {"layer": 8, "box": (2.0, 5.0), "gap": 0.8, "space": 1.0, "trans": 1.0},
    "Metal2": {"small": (1.0, 0.42, 0.42), "strip": 4.0, "layer": 10, "box": (2.0, 5.0), "gap": 0.8, "space": 1.0,
               "trans": 1.0},
    "Metal3": {"small": (1.0, 0.42, 0.42), "strip": 4.0, "layer": 30, "box": (5.0, 2.0), "gap": 1.6, "space": 1.0,
               "trans": 1.0},
    "Metal4": {"small": (1.0, 0.42, 0.42), "strip": 4.0, "layer": 50, "box": (2.0, 5.0), "gap": 1.6, "space": 1.0,
               "trans": 1.0},
    "Metal5": {"small": (1.0, 0.42, 0.42), "strip": 4.0, "layer": 67, "box": (5.0, 2.0), "gap": 1.6, "space": 1.0,
               "trans": 1.0},
    "TopMetal1": {"layer": 126, "box": (10.0, 5.0), "gap": 3.0, "space": 4.9, "trans": 4.9},
    "TopMetal2": {"layer": 134, "box": (5.0, 10.0), "gap": 3.0, "space": 4.9, "trans": 4.9},
}
DEVICE_LAYERS = ("Activ", "GatPoly")
ACTIV = (1, 22)
GATPOLY = (5, 22)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
EDGE_SEAL_SPACE = 5.0

# Activ and GatPoly fill are kept apart. Magic reads both fill layers as diffusion and poly, so a
# crossing would extract as a transistor.
DEVICE_SPACE = [
    ((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1), ((28, 0), 1.1),
    ((31, 0), 1.1), ((32, 0), 1.1), ((26, 0), 1.1), ((46, 21), 1.5), ((1, 23), 0.0), ((5, 23), 0.0),
    (EDGE_SEAL, EDGE_SEAL_SPACE),
]
DEVICE_GAP = 0.8
DEVICE_PASSES = [
    ((5.8, 10.4), [(GATPOLY, (0, 0, 5.0, 1.4)), (GATPOLY, (0, 2.2, 5.0, 3.6)), (GATPOLY, (0, 4.4, 5.0, 5.8)),
                   (ACTIV, (0, 6.4, 5.0, 9.8))]),
    ((5.8, 2.2), [(GATPOLY, (0, 0, 5.0, 1.4))]),
    ((2.8, 2.8), [(ACTIV, (0, 0, 2.0, 2.0))]),
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--inset", type=float, required=True, help="um kept free along the outline")
    parser.add_argument("--layers", default=",".join(DEVICE_LAYERS + tuple(METALS)))
    parser.add_argument("--solid", default="", help="regex of cells kept free of fill on every layer")
    parser.add_argument("--macro", action="append", default=[], help="REGEX=LAYER,... kept free of fill on those layers")
    parser.add_argument("--gap", action="append", default=[], help="LAYER=UM, space between fill boxes")
    parser.add_argument("--seal", default="", help="seal ring GDS, merged flat into the top cell before the fill")
    return parser.parse_args()


def um(value):
    return int(round(value * 1000))


def flat(layout, top, key, skip_cells):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skip_cells:
        shapes.unselect_cells(skip_cells)
    region = db.Region()
    region.insert(shapes)
    return region


def keepout_boxes(layout, top, pattern):
    region = db.Region()
    if not pattern:
        return region
    matcher = re.compile(pattern)
    for inst in top.each_inst():
        if matcher.fullmatch(inst.cell.name):
            region.insert(inst.bbox())
    return region.merged()


def place(layout, top, region, pitch, shapes, origin):
    pattern = layout.create_cell("FILL_PATTERN")
    for key, (x1, y1, x2, y2) in shapes:
        pattern.shapes(layout.layer(*key)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    frame = pattern.bbox()
    holder = layout.create_cell("FILL_HOLDER")
    holder.fill_region(region, pattern.cell_index(), frame, db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])),
                       origin + db.Vector(frame.p1), None, db.Vector(), None)
    placed = {}
    for key, _ in shapes:
        if key not in placed:
            placed[key] = db.Region()
            placed[key].insert(holder.begin_shapes_rec(layout.layer(*key)))
    holder.delete()
    pattern.delete()
    return placed


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.input}")

    # own fill pattern cells would be counted as design cells
    for name in ("FILL_PATTERN", "FILL_HOLDER"):
        if layout.cell(name) is not None:
            sys.exit(f"error: {args.input} already holds a cell {name}")

    # the seal ring's shapes join the top cell itself, so that it is no cell under device fill
    if args.seal:
        seal = db.Layout()
        seal.read(args.seal)
        seal_top = seal.top_cell()
        if seal_top.bbox() != top.bbox():
            sys.exit(f"error: seal ring {seal_top.bbox()} does not match the outline {top.bbox()}")
        for index in seal.layer_indexes():
            info = seal.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.begin_shapes_rec(index))

    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in layers if name not in METALS and name not in DEVICE_LAYERS]
    if unknown:
        sys.exit(f"error: unknown fill layers {' '.join(unknown)}")

    for item in args.gap:
        name, value = item.split("=", 1)
        METALS[name]["gap"] = float(value)

    outline = db.Region(top.bbox())
    area = outline.area()
    inside = outline.sized(-um(args.inset))

    solid = keepout_boxes(layout, top, args.solid)
    macros = []
    for item in args.macro:
        pattern, names = item.split("=", 1)
        macros.append((keepout_boxes(layout, top, pattern), re.compile(pattern), set(names.split(","))))

    def skipped_cells(layer_name):
        names = set()
        matchers = [re.compile(args.solid)] if args.solid else []
        matchers += [matcher for _, matcher, names_of in macros if layer_name in names_of]
        for inst in top.each_inst():
            if any(matcher.fullmatch(inst.cell.name) for matcher in matchers):
                names.add(inst.cell.cell_index())
        return list(names)

    def blocked(layer_name):
        region = solid.dup()
        for boxes, _, names in macros:
            if layer_name in names:
                region += boxes
        return region

    report = []

    # Activ and GatPoly: nothing over a cell, so every instance outline is blocked
    if any(name in layers for name in DEVICE_LAYERS):
        started = time.time()
        cells = db.Region()
        for inst in top.each_inst():
            cells.insert(inst.bbox())
        keepout = cells.sized(um(1.1))
        for key, space in DEVICE_SPACE:
            index = layout.find_layer(*key)
            if index is not None and not top.shapes(index).is_empty():
                keepout += db.Region(top.shapes(index)).sized(um(space)).dup()
        allowed = inside - keepout
        placed = {ACTIV: db.Region(), GATPOLY: db.Region()}
        for pitch, shapes in DEVICE_PASSES:
            shapes = [(key, box) for key, box in shapes if ("Activ" if key == ACTIV else "GatPoly") in layers]
            if not shapes:
                continue
            region = allowed - (placed[ACTIV] + placed[GATPOLY]).sized(um(DEVICE_GAP))
            for key, shapes_placed in place(layout, top, region, pitch, shapes, db.Point(0, 0)).items():
                placed[key] += shapes_placed
        for key, name in ((ACTIV, "Activ"), (GATPOLY, "GatPoly")):
            if name in layers:
                top.shapes(layout.layer(*key)).insert(placed[key])
                report.append(f"{name:10s} fill {placed[key].area() / area * 100:5.2f}% of the outline, "
                              f"{placed[key].count()} boxes, {time.time() - started:.0f} s")

    # metals: each layer against its own shapes, pins and blocks
    for name, spec in METALS.items():
        if name not in layers:
            continue
        started = time.time()
        skip = skipped_cells(name)
        number = spec["layer"]
        drawn = flat(layout, top, (number, 0), skip) + flat(layout, top, (number, 2), skip)
        others = flat(layout, top, TRANS, skip).sized(um(spec["trans"]))
        others += flat(layout, top, (number, 23), skip) + flat(layout, top, NO_METAL_FILL, skip)
        others += flat(layout, top, EDGE_SEAL, skip).sized(um(EDGE_SEAL_SPACE))
        others += blocked(name).sized(um(spec["space"]))
        keepout = drawn.sized(um(spec["space"])) + others
        allowed = inside - keepout
        box = spec["box"]
        pitch = (box[0] + spec["gap"], box[1] + spec["gap"])
        shapes = [((number, 22), (0, 0, box[0], box[1]))]
        placed = place(layout, top, allowed, pitch, shapes, db.Point(0, 0))[(number, 22)]
        half = db.Point(um(pitch[0] / 2) // 10 * 10, um(pitch[1] / 2) // 10 * 10)
        placed += place(layout, top, allowed - placed.sized(um(spec["gap"])), pitch, shapes, half)[(number, 22)]
        if "small" in spec:
            small_box, small_gap, small_space = spec["small"]
            # Only the space to drawn shapes shrinks. Taking it out of the whole keepout also opened the
            # keepout of a macro where a wire came near it, and fill stood 0.4 um from an SRAM's own Metal2.
            small_allowed = inside - (drawn.sized(um(small_space)) + others) - placed.sized(um(small_gap))
            sizes = [(small_box, small_box)]
            if "strip" in spec:
                # the strip runs along the large box's longer side
                along = spec["strip"]
                sizes.insert(0, (small_box, along) if box[1] > box[0] else (along, small_box))
            # The gaps between parallel wires are narrow, and a grid fits a piece into one only where a grid
            # line falls right: each size is placed from four origins across the gaps and two along them.
            for width, height in sizes:
                small_pitch = (width + small_gap, height + small_gap)
                small_shapes = [((number, 22), (0, 0, width, height))]
                across, along_index = (0, 1) if height > width else (1, 0)
                for step_across in range(4):
                    for step_along in range(2):
                        shift = [0, 0]
                        shift[across] = um(small_pitch[across] * step_across / 4) // 10 * 10
                        shift[along_index] = um(small_pitch[along_index] * step_along / 2) // 10 * 10
                        placed += place(layout, top, small_allowed - placed.sized(um(small_gap)), small_pitch,
                                        small_shapes, db.Point(*shift))[(number, 22)]
        top.shapes(layout.layer(number, 22)).insert(placed)
        report.append(f"{name:10s} fill {placed.area() / area * 100:5.2f}% of the outline, {placed.count()} boxes, "
                      f"{time.time() - started:.0f} s")

    # own fill against its own rules: on the grid, no device fill over a cell, no crossing of Activ and GatPoly
    problems = []
    fill_layers = [ACTIV, GATPOLY] + [(spec["layer"], 22) for spec in METALS.values()]
    for key in fill_layers:
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if any(value % 5 for value in (box.left, box.bottom, box.right, box.top)):
                problems.append(f"fill {key[0]}/{key[1]} off the 5 nm grid at {box}")
                break
    if any(name in layers for name in DEVICE_LAYERS):
        device = db.Region(top.shapes(layout.layer(*ACTIV))) + db.Region(top.shapes(layout.layer(*GATPOLY)))
        if not (device & cells).is_empty():
            problems.append("Activ or GatPoly fill over a cell")
        activ = db.Region(top.shapes(layout.layer(*ACTIV)))
        gatpoly = db.Region(top.shapes(layout.layer(*GATPOLY)))
        if not (activ & gatpoly.sized(um(0.5))).is_empty():
            problems.append("Activ fill within 0.5 um of GatPoly fill")
    print("\n".join(report))
    if problems:
        sys.exit("\n".join(f"error: {problem}" for problem in problems))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
