import argparse
import collections
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="library GDS, cells taken by name")
    parser.add_argument("--block", action="append", default=[], help="CELL=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="regex of library cells that are empty by design")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), the known layers")
    parser.add_argument("--report", default="")
    return parser.parse_args()


# reader setup
def read_options(tech_file, map_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Paths are absolute and no LEF is taken from the DEF's folder. A .lyt resolves its LEF paths from
    # there, and a DEF read elsewhere then loses the technology LEF's vias with only a warning.
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.map_file = os.path.abspath(map_file)
    options.lefdef_config = config
    return options


# via and component counts from the DEF text; a via is the word after a point that is no keyword
ROUTE_WORDS = {"(", ")", "NEW", "+", ";", "-", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "ROUTED", "FIXED",
               "COVER", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "USE", "WEIGHT", "SOURCE", "POLYGON"}


def def_counts(def_file):
    vias = collections.Counter()
    components = collections.Counter()
    section = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[2]] += 1
            elif section in ("NETS", "SPECIALNETS"):
                for index in range(1, len(words)):
                    word = words[index]
                    if words[index - 1] != ")" or word in ROUTE_WORDS or re.fullmatch(r"-?[0-9.]+", word):
                        continue
                    count = 1
                    if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                        count = int(words[index + 2]) * int(words[index + 4])
                    vias[word] += count
    return vias, components


CUT_LAYERS = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]


def lef_size(lef_files, macro):
    for lef in lef_files:
        with open(lef) as handle:
            text = handle.read()
        match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
        if match:
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(1))
            return (float(size.group(1)), float(size.group(2))) if size else None
    return None


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


# labels by string and place, since the kit's files differ in text alignment alone
def label_set(shapes):
    return sorted((text.string, text.trans.disp.x, text.trans.disp.y) for text in db.Texts(shapes).each())


def placement(inst):
    return inst.dcplx_trans.to_s(), inst.na, inst.nb, inst.a.to_s(), inst.b.to_s()


# cell comparison, shallow: own shapes by layer and child placements
def same_cell(layout_a, cell_a, layout_b, cell_b, child_names):
    if cell_a.bbox() != cell_b.bbox():
        return False
    layers_a = {layer_key(layout_a, li): li for li in layout_a.layer_indexes() if not cell_a.shapes(li).is_empty()}
    layers_b = {layer_key(layout_b, li): li for li in layout_b.layer_indexes() if not cell_b.shapes(li).is_empty()}
    if layers_a.keys() != layers_b.keys():
        return False
    for name, li in layers_a.items():
        shapes_a = cell_a.shapes(li)
        shapes_b = cell_b.shapes(layers_b[name])
        if shapes_a.size() != shapes_b.size():
            return False
        if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
            return False
        if label_set(shapes_a) != label_set(shapes_b):
            return False
    placements_a = sorted((layout_a.cell(inst.cell_index).name,) + placement(inst) for inst in cell_a.each_inst())
    placements_b = sorted((child_names[inst.cell_index],) + placement(inst) for inst in cell_b.each_inst())
    return placements_a == placements_b


# Copies the tree below source_top into target. The kit's SRAMs reuse subcell names for different
# content (the 2P 512x16 and 512x32 differ in 31), so a taken name is shared only by an equal cell.
def merge_tree(target, target_top_index, source, source_top, suffix, owned):
    mapping = {}
    names = {}
    wanted = {source_top.cell_index()} | set(source_top.called_cells())
    renamed = []
    for source_index in source.each_cell_bottom_up():
        if source_index not in wanted:
            continue
        source_cell = source.cell(source_index)
        if source_index == source_top.cell_index():
            target_index = target_top_index
        else:
            name = source_cell.name
            existing = target.cell(name)
            if existing is not None:
                if same_cell(target, existing, source, source_cell, names):
                    mapping[source_index] = existing.cell_index()
                    names[source_index] = name
                    continue
                renamed.append(name)
                name = f"{name}_{suffix}"
                while target.cell(name) is not None:
                    name += "_"
            target_index = target.add_cell(name)
        target_cell = target.cell(target_index)
        target_cell.copy_shapes(source_cell)
        for inst in source_cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            properties = inst.properties()
            if properties:
                target_cell.insert(array, target.properties_id(list(properties.items())))
            else:
                target_cell.insert(array)
        mapping[source_index] = target_index
        names[source_index] = target_cell.name
        owned.add(target_index)
    return renamed


def main():
    args = parse_args()
    problems = []
    notes = []

    options = read_options(args.tech, args.map, args.lef)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # macro cells from LEF are emptied; their GDS replaces them
    macros = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            macros[cell.name] = cell.cell_index()

    # library cells first, so that a block shares them instead of copying
    owned = set()
    blocks = dict(item.split("=", 1) for item in args.block)

    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name, index in macros.items():
            if name in blocks or index in owned:
                continue
            source_cell = source.cell(name)
            if source_cell is not None:
                tag = os.path.splitext(os.path.basename(path))[0]
                renamed = merge_tree(layout, index, source, source_cell, tag, owned)
                if renamed:
                    notes.append(f"{name}: {len(renamed)} cells differ from equally named ones and were renamed: {' '.join(sorted(renamed))}")

    for cell_name, path in blocks.items():
        if cell_name not in macros:
            problems.append(f"block {cell_name} is not placed in {args.def_file}")
            continue
        source = db.Layout()
        source.read(path)
        source_top = source.cell(cell_name)
        if source_top is None:
            problems.append(f"{path} has no cell {cell_name}")
            continue
        size = lef_size(args.lef, cell_name)
        outline = source_top.dbbox()
        if size is None or abs(outline.left) > 1e-3 or abs(outline.bottom) > 1e-3 \
                or abs(outline.width() - size[0]) > 1e-3 or abs(outline.height() - size[1]) > 1e-3:
            problems.append(f"{path} spans {outline}, its LEF gives {size}")
        renamed = merge_tree(layout, macros[cell_name], source, source_top, cell_name, owned)
        if renamed:
            notes.append(f"{cell_name}: {len(renamed)} cells differ from equally named ones and were renamed: {' '.join(sorted(renamed))}")

    for name, index in macros.items():
        if index not in owned:
            problems.append(f"no GDS for macro {name}")

    # only the tree below the design is written
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(layout.cell(args.top))

    # checks
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    allowed_empty = [name for name in empty if allow and allow.fullmatch(name)]
    for name in empty:
        if name not in allowed_empty:
            problems.append(f"empty cell {name}")
    for cell in result.top_cells():
        if cell.name != args.top:
            problems.append(f"second top cell {cell.name}")

    expected_vias, expected_components = def_counts(args.def_file)
    streamed_vias = collections.Counter()
    streamed_components = collections.Counter()
    for inst in result_top.each_inst():
        name = inst.cell.name
        count = inst.size() if inst.is_regular_array() else 1
        if name.startswith("VIA_"):
            streamed_vias[name[4:]] += count
        else:
            streamed_components[name] += count
    for name in sorted(set(expected_vias) | set(streamed_vias)):
        if expected_vias[name] != streamed_vias[name]:
            problems.append(f"via {name}: {expected_vias[name]} in the DEF, {streamed_vias[name]} in the GDS")
    for name in sorted(set(expected_components) | set(streamed_components)):
        if expected_components[name] != streamed_components[name]:
            problems.append(f"cell {name}: {expected_components[name]} in the DEF, {streamed_components[name]} in the GDS")
    for index in result_top.each_child_cell():
        cell = result.cell(index)
        if cell.name.startswith("VIA_"):
            cuts = [key for key in CUT_LAYERS if result.find_layer(*key) is not None
                    and not cell.shapes(result.find_layer(*key)).is_empty()]
            if len(cuts) != 1:
                problems.append(f"via cell {cell.name} has {len(cuts)} cut layers")

    layers = sorted((info.layer, info.datatype) for info in (result.get_info(li) for li in result.layer_indexes())
                    if not result_top.begin_shapes_rec(result.layer(info)).at_end())
    with open(args.layers) as handle:
        known = {tuple(int(number) for number in pair) for pair in re.findall(r"<source>(\d+)/(\d+)", handle.read())}
    unknown = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in known]
    if unknown:
        problems.append(f"layers unknown to the kit: {' '.join(unknown)}")

    options_out = db.SaveLayoutOptions()
    options_out.write_context_info = False
    options_out.gds2_write_timestamps = False
    result.write(args.out, options_out)

    lines = [
        f"design {args.top}",
        f"cells {result.cells()}",
        f"instances {sum(streamed_components.values())} cells, {sum(streamed_vias.values())} vias in {len(streamed_vias)} kinds",
        f"vias in the DEF {sum(expected_vias.values())}",
        f"empty library cells {len(allowed_empty)}",
        "layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers),
        f"file {os.path.getsize(args.out)} bytes",
    ]
    lines += [f"note: {note}" for note in notes]
    lines += [f"error: {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if problems:
        os.remove(args.out)
        sys.exit(1)


if __name__ == "__main__":
    main()
