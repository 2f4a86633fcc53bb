import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# the value that each category compares with its limit, as the antenna deck names it
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_PARTS = {
    "m1_ratio": "Metal1", "m2_ratio": "Metal2", "m3_ratio": "Metal3", "m4_ratio": "Metal4", "m5_ratio": "Metal5",
    "tm1_ratio": "TopMetal1", "tm2_ratio": "TopMetal2", "v1_ratio": "Via1", "v2_ratio": "Via2", "v3_ratio": "Via3",
    "v4_ratio": "Via4", "tv1_ratio": "TopVia1", "tv2_ratio": "TopVia2",
}

# layers of a gate's net in connection order, and the text layer of each metal
NET_LAYERS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
              (125, 0), (126, 0), (133, 0), (134, 0)]
TEXT_LAYERS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25), (67, 0): (67, 25),
               (126, 0): (126, 25), (134, 0): (134, 25)}


class ReportError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="antenna report database (.lyrdb)")
    parser.add_argument("--share", type=float, default=0.9, help="largest allowed fraction of each rule's limit")
    parser.add_argument("--gds", default="", help="the layout that was checked, to trace the worst gates' pins")
    parser.add_argument("--top", default="")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="CELL=DEF",
                        help="placed DEF of a cell of the layout, to name instances and nets")
    parser.add_argument("--out", default="")
    return parser.parse_args()


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{what}: '{text}' is no number")


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReportError(f"{path} is no report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        match = re.match(r"Ant\.[bd]_(\w+)$", name)
        if not match:
            continue
        found = re.search(r"= ([0-9.]+)\.?$", category.findtext("description", ""))
        if not found or match.group(1) not in CUMULATIVE:
            raise ReportError(f"category {name} gives no limit that this script knows")
        limits[name] = (number(found.group(1).rstrip("."), name), CUMULATIVE[match.group(1)])
    if not any(name.startswith("Ant.b_") for name in limits):
        raise ReportError(f"{path} holds no cumulative antenna rule (Ant.b)")

    markers = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        polygon = [text for text in values if text.startswith("polygon: ")]
        properties = {}
        for text in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                properties[match.group(1)] = number(match.group(2), f"{category} {match.group(1)}")
        if category not in limits:
            markers.append({"category": category, "cell": cell, "ratio": None, "limit": None, "parts": {}})
            continue
        limit, key = limits[category]
        if key not in properties or len(polygon) != 1:
            raise ReportError(f"a marker of {category} carries no {key} or no single gate polygon")
        points = [tuple(number(word, category) for word in pair.split(","))
                  for pair in polygon[0][len("polygon: ("):-1].split(";")]
        parts = {LAYER_PARTS[name]: value for name, value in properties.items() if name in LAYER_PARTS}
        markers.append({"category": category, "cell": cell, "ratio": properties[key], "limit": limit,
                        "parts": parts, "points": points})
    return limits, markers


# nets of each instance pin in a placed DEF, and the instances by master
def read_def(path):
    components = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if match:
                    components.setdefault(words[2], []).append((words[1], int(match.group(1)), int(match.group(2))))
            else:
                head = " ".join(words).split(" + ")[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    pins[(instance, pin)] = words[1]
    return components, pins


def trace(layout, top, points, window):
    import klayout.db as db

    dbu = layout.dbu
    marker = db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points])
    box = marker.bbox().enlarged(round(window / dbu), round(window / dbu))
    clip = db.Region(box)
    layers = []
    for info in NET_LAYERS:
        index = layout.find_layer(*info)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box))
        layers.append((region & clip).merged())

    net = [db.Region() for _ in layers]
    net[0] = layers[0].interacting(db.Region(marker))
    sizes = None
    while sizes != [region.count() for region in net]:
        sizes = [region.count() for region in net]
        for index in range(len(layers)):
            neighbours = db.Region()
            if index > 0:
                neighbours += net[index - 1]
            if index + 1 < len(layers):
                neighbours += net[index + 1]
            net[index] = layers[index].interacting(neighbours + net[index])

    labels = []
    for info, region in zip(NET_LAYERS, net):
        if info not in TEXT_LAYERS or region.is_empty():
            continue
        index = layout.find_layer(*TEXT_LAYERS[info])
        if index is None:
            continue
        texts = db.Texts(top.begin_shapes_rec_touching(index, box))
        labels += [(text.string, text.bbox().center()) for text in texts.interacting(region).each()]
    return labels


# the chain of instances from the top down to the one that holds the point, named from the DEFs given
def instance_path(layout, top, x, y, defs):
    import klayout.db as db

    dbu = layout.dbu
    point = db.Point(round(x / dbu), round(y / dbu))
    cell = top
    trans = db.ICplxTrans()
    names = []
    while cell.name in defs:
        components, pins = defs[cell.name]
        local = trans.inverted() * point
        found = None
        for inst in cell.each_touching_inst(db.Box(local, local)):
            if inst.cell.name not in components:
                continue
            if inst.cell.bbox().transformed(inst.cplx_trans).contains(local):
                if found is None or not inst.cell.is_leaf():
                    found = inst
        if found is None:
            break
        bbox = found.bbox()
        candidates = components[found.cell.name]
        name = min(candidates, key=lambda item: abs(item[1] - bbox.left) + abs(item[2] - bbox.bottom))[0]
        trans = trans * found.cplx_trans
        names.append((name, found.cell.name, cell.name, found.cell.bbox().transformed(trans)))
        cell = found.cell
    return names


def write(lines, out):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text)


def main():
    args = parse_args()
    try:
        limits, markers = read_report(args.report)
    except ReportError as error:
        print(f"FAIL {error}")
        return 2

    unknown = [marker for marker in markers if marker["ratio"] is None]
    measured = [marker for marker in markers if marker["ratio"] is not None]

    # one row per gate: its largest cumulative figure over the layers
    gates = {}
    for marker in measured:
        key = (marker["cell"], tuple(marker["points"]))
        share = marker["ratio"] / marker["limit"]
        if key not in gates or share > gates[key]["ratio"] / gates[key]["limit"]:
            gates[key] = marker
    rows = sorted(gates.values(), key=lambda marker: marker["ratio"] / marker["limit"], reverse=True)
    above = [marker for marker in rows if marker["ratio"] > args.share * marker["limit"]]

    layout = top = None
    defs = {}
    if args.gds and rows:
        import klayout.db as db

        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top) if args.top else layout.top_cell()
        for entry in args.defs:
            cell, path = entry.split("=", 1)
            defs[cell] = read_def(path)

    lines = [f"antenna report {args.report}",
             f"markers {len(markers)}, gates {len(rows)}, rules {len(limits)}"]
    if unknown:
        lines.append(f"markers of rules without a ratio: {len(unknown)} ({', '.join(sorted({m['category'] for m in unknown}))})")
    if rows:
        worst = rows[0]
        lines.append(f"worst ratio {worst['ratio']:.1f} against {worst['limit']:.1f} ({worst['category']})")
    else:
        lines.append("worst ratio: no marker")
    lines.append(f"gates above {100 * args.share:.0f}% of the limit: {len(above)}")
    lines.append(f"gates at or above the limit: {sum(marker['ratio'] >= marker['limit'] for marker in rows)}")
    # one line per traced pin, which holds the gates of both transistors of its input
    entries = []
    for marker in rows:
        xs = [x for x, _ in marker["points"]]
        ys = [y for _, y in marker["points"]]
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        # a marker in a cell below the top holds in that cell's coordinates
        where = ""
        root = top
        if marker["cell"] and (top is None or marker["cell"] != top.name):
            where += f" in cell {marker['cell']}"
            root = layout.cell(marker["cell"]) if layout is not None else None
        if root is not None:
            named = instance_path(layout, root, x, y, defs)
            labels = trace(layout, root, marker["points"], 40.0)
            if named:
                where += " instance " + "/".join(entry[0] for entry in named) + f" ({named[-1][1]})"
                labels = [(text, point) for text, point in labels if named[-1][3].contains(point)]
            pins = sorted({text.replace("<", "[").replace(">", "]") for text, _ in labels})
            nets = {}
            if named:
                name, _, parent, _ = named[-1]
                nets = {pin: defs[parent][1][(name, pin)] for pin in pins if (name, pin) in defs[parent][1]}
            if nets:
                where += "".join(f" pin {pin} net {net}" for pin, net in sorted(nets.items()))
            elif pins:
                where += " labels " + " ".join(pins)
            else:
                where += " pin not found within 40 um"
        key = (marker["category"], round(marker["ratio"], 1), where) if root is not None else (tuple(marker["points"]),)
        if entries and entries[-1][0] == key:
            entries[-1][1].append((x, y))
        else:
            entries.append((key, [(x, y)], marker, where))
    for key, places, marker, where in entries:
        layer, part = max(marker["parts"].items(), key=lambda item: item[1])
        over = " above the limit" if marker["ratio"] >= marker["limit"] else ""
        x = sum(px for px, _ in places) / len(places)
        y = sum(py for _, py in places) / len(places)
        gates = f" ({len(places)} gates)" if len(places) > 1 else ""
        lines.append(f"  {marker['ratio']:7.1f}{over} {marker['category']} {layer} {part:.1f} at ({x:.2f}, {y:.2f})"
                     f"{gates}{where}")

    write(lines, args.out)
    if unknown:
        print(f"FAIL {len(unknown)} markers of rules that carry no ratio")
        return 1
    if above:
        print(f"FAIL {len(above)} gates above {100 * args.share:.0f}% of the antenna limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
