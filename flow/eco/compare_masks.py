import argparse
import collections
import re
import sys
import time

import klayout.db as db

# metal and via layers by the kit's names, every other layer a base layer
METAL_NAME = re.compile(r"(Metal[0-9]|TopMetal[0-9]|Via[0-9]|TopVia[0-9])\.")
FILL_INPUTS = ("drawing", "pin", "nofill")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released masks")
    parser.add_argument("--revision", required=True, help="GDS of the metal revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for layer names")
    parser.add_argument("--block", action="append", default=[], help="a hardened block, reported with its cells")
    parser.add_argument("--fill-layers", default="", help="file to take the metals whose fill inputs differ")
    parser.add_argument("--report", default="")
    return parser.parse_args()


def layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


class Side:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"error: no cell {top_name} in {path}")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        wanted = {self.top.cell_index()} | set(self.top.called_cells())
        self.cells = {self.names[index]: index for index in wanted}
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[index] = (info.layer, info.datatype)
        self.tree_cache = {}

    def own_layers(self, cell):
        return {key: index for index, key in self.keys.items() if not cell.shapes(index).is_empty()}

    def tree_layers(self, name):
        if name not in self.tree_cache:
            cell = self.layout.cell(self.cells[name])
            self.tree_cache[name] = {key for index, key in self.keys.items()
                                     if not cell.begin_shapes_rec(index).at_end()}
        return self.tree_cache[name]

    def placements(self, cell):
        placed = collections.Counter()
        for inst in cell.each_inst():
            placed[(self.names[inst.cell_index], inst.cplx_trans.to_s(), inst.na, inst.nb,
                    inst.a.to_s(), inst.b.to_s())] += 1
        return placed


def labels(shapes):
    return sorted((text.string, text.trans.to_s()) for text in db.Texts(shapes).each())


# Shapes compare as geometry (the XOR of both sides is empty) and labels by string and placement, so the
# order and the kind of shape (box, path, polygon) do not count.
def compare_layer(shapes_base, shapes_revision, dbu):
    if shapes_base is None or shapes_revision is None:
        present = shapes_base if shapes_base is not None else shapes_revision
        region = db.Region(present)
        return f"only in the {'base' if shapes_base is not None else 'revision'}, {present.size()} shapes, " \
               f"{region.area() * dbu * dbu:.3f} um2"
    difference = db.Region(shapes_base) ^ db.Region(shapes_revision)
    if not difference.is_empty():
        box = difference.bbox().to_dtype(dbu)
        return f"{difference.count()} polygons of difference, {difference.area() * dbu * dbu:.3f} um2, " \
               f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
    if labels(shapes_base) != labels(shapes_revision):
        return "labels differ"
    return None


# Compares one cell of each side, shallow: own shapes by layer, then the placements of child cells by
# name, transformation and array. Returns {layer key: description} of what differs.
def compare_cell(base, revision, name):
    cell_base = base.layout.cell(base.cells[name])
    cell_revision = revision.layout.cell(revision.cells[name])
    dbu = base.layout.dbu
    layers_base = base.own_layers(cell_base)
    layers_revision = revision.own_layers(cell_revision)
    differences = {}
    for key in sorted(set(layers_base) | set(layers_revision)):
        shapes_base = cell_base.shapes(layers_base[key]) if key in layers_base else None
        shapes_revision = cell_revision.shapes(layers_revision[key]) if key in layers_revision else None
        difference = compare_layer(shapes_base, shapes_revision, dbu)
        if difference:
            differences[key] = difference
    placed_base = base.placements(cell_base)
    placed_revision = revision.placements(cell_revision)
    moved = collections.Counter()
    for side, placed, other in ((base, placed_base, placed_revision), (revision, placed_revision, placed_base)):
        for placement, count in (placed - other).items():
            for key in side.tree_layers(placement[0]):
                moved[key] += count
    for key, count in moved.items():
        text = f"{count} placements of child cells differ"
        differences[key] = f"{differences[key]}; {text}" if key in differences else text
    return differences


def name_of(names, key):
    return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"


def main():
    args = parse_args()
    started = time.time()
    names = layer_names(args.layers)
    base = Side(args.base, args.top)
    revision = Side(args.revision, args.top)
    if base.layout.dbu != revision.layout.dbu:
        sys.exit(f"error: database units differ, {base.layout.dbu} and {revision.layout.dbu}")

    def is_metal(key):
        return key in names and METAL_NAME.match(names[key]) is not None

    lines = [f"base {args.base}", f"revision {args.revision}"]
    problems = []
    changed = {}

    # cells below the top: each must be equal, and a cell on one side alone (a via of a new kind) may hold
    # metal and via layers only
    below = sorted((set(base.cells) | set(revision.cells)) - {args.top})
    equal = 0
    differing_cells = {}
    for name in below:
        if name not in base.cells or name not in revision.cells:
            side = revision if name in revision.cells else base
            layers = side.tree_layers(name)
            where = "revision" if side is revision else "base"
            if all(is_metal(key) for key in layers):
                lines.append(f"cell {name}: only in the {where}, metal and via layers alone")
                continue
            differing_cells[name] = layers
            problems.append(f"cell {name} is only in the {where}, with base layers "
                            + ", ".join(name_of(names, key) for key in sorted(layers) if not is_metal(key)))
            continue
        differences = compare_cell(base, revision, name)
        if not differences:
            equal += 1
            continue
        differing_cells[name] = set(differences)
        for key, text in sorted(differences.items()):
            problems.append(f"cell {name} differs on {name_of(names, key)}: {text}")
    lines.append(f"cells below {args.top}: {len(below)}, {equal} equal in both")

    # each named block with every cell below it
    for name in args.block:
        if name not in base.cells or name not in revision.cells:
            problems.append(f"block {name} is not placed in both")
            continue
        inner = {base.names[index] for index in base.layout.cell(base.cells[name]).called_cells()} | {name}
        broken = sorted(inner & set(differing_cells))
        state = f"differs in {' '.join(broken)}" if broken else "equal on every layer"
        lines.append(f"block {name} with its {len(inner) - 1} cells: {state}")

    # the top, layer by layer
    top_differences = compare_cell(base, revision, args.top)
    keys_base = {key for key in base.keys.values() if not base.top.begin_shapes_rec(base.layout.find_layer(*key)).at_end()}
    keys_revision = {key for key in revision.keys.values()
                     if not revision.top.begin_shapes_rec(revision.layout.find_layer(*key)).at_end()}
    for key, text in top_differences.items():
        changed[key] = text
        if not is_metal(key):
            problems.append(f"base layer {name_of(names, key)} differs in {args.top}: {text}")
    for name, keys in sorted(differing_cells.items()):
        for key in keys:
            changed[key] = f"{changed[key]}; in cell {name}" if key in changed else f"in cell {name}"
    lines.append(f"{args.top} with every cell below it, layer by layer:")
    for key in sorted(keys_base | keys_revision | set(changed)):
        lines.append(f"  {name_of(names, key):28s} {'metal' if is_metal(key) else 'base':5s} {changed.get(key, 'equal')}")

    base_keys = sorted(key for key in keys_base | keys_revision if not is_metal(key))
    base_changed = [key for key in base_keys if key in changed]
    metal_changed = sorted(key for key in changed if is_metal(key))
    lines.append(f"base layers: {len(base_keys)}, "
                 + ("every one equal" if not base_changed else "differing " + ", ".join(name_of(names, key) for key in base_changed)))
    lines.append("metal and via layers that differ: "
                 + (", ".join(name_of(names, key) for key in metal_changed) if metal_changed else "none"))

    # metals whose fill depends on what changed
    if args.fill_layers and not problems:
        refill = sorted({names[key].split(".")[0] for key in metal_changed
                         if names[key].split(".")[1] in FILL_INPUTS and names[key].startswith(("Metal", "TopMetal"))})
        with open(args.fill_layers, "w") as handle:
            handle.write(",".join(refill) + "\n")
        lines.append("metals to fill again: " + (" ".join(refill) if refill else "none"))

    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"{'FAIL' if problems else 'PASS'} masks of {args.revision} against {args.base}: "
                 f"{len(problems)} base-layer or cell differences, {len(metal_changed)} metal and via layers differ, "
                 f"{time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
