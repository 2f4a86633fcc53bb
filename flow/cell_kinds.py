import re
import sys
from collections import Counter

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

PHYSICAL = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad_)")
PAD = re.compile(r"^sg13g2_IOPad")
# tie cells are named after their load, so only the master tells them
TIE = {"sg13g2_tiehi", "sg13g2_tielo"}
ANTENNA = "sg13g2_antennanp"
SCAN_SWAP = re.compile(r"^sg13g2_df")

# prefixes of the cells that later stages add, in the order they are tried
ADDED = [
    ("scan-only additions", ("scan_out_buffer",)),
    ("clock tree", ("clkbuf", "delaybuf", "clock_", "lane_capture_clock", "lane_write_clock", "tx_output")),
    ("fanout and slew buffers", ("fanout", "wire", "max_length", "max_cap", "load_slew", "split")),
    ("hold cells", ("hold",)),
    ("timing repair", ("rebuffer", "clone")),
    ("port buffers", ("input", "output", "port_buffer")),
]
ROWS = ["synthesized logic", "scan-only additions", "clock tree", "fanout and slew buffers", "hold cells",
        "timing repair", "port buffers", "tie cells", "antenna cells", "spare cells", "copies of synthesized cells"]


def instances(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"cell_kinds: cannot read {path}: {error.strerror}")
    found = {}
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            found[name.lstrip("\\")] = master
    if not found:
        sys.exit(f"cell_kinds: no cell instances in {path}")
    return found


def classify(name, master, synthesized, removed):
    if PHYSICAL.match(master):
        return "physical-only"
    if PAD.match(master):
        return "I/O pads"
    if not master.startswith("sg13g2_"):
        return "blocks"
    if master in TIE:
        return "tie cells"
    if master == ANTENNA or name.startswith("ANTENNA"):
        return "antenna cells"
    if name.startswith("spare_"):
        return "spare cells"
    # resized and scan-swapped cells keep their synthesized names
    if name in synthesized:
        return "synthesized logic"
    for kind, prefixes in ADDED:
        if name.startswith(prefixes):
            return kind
    # a synthesized cell that a stage replaced by numbered copies of itself
    base = re.match(r"^(.*)_\d+$", name)
    if base and removed.get(base.group(1)) == master:
        return "copies of synthesized cells"
    return "unclassified: " + (re.match(r"^[A-Za-z_]*", name).group(0) or name)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_kinds.py FINAL_NETLIST SYNTH_NETLIST")
    final = instances(sys.argv[1])
    synthesized = instances(sys.argv[2])
    removed = {name: master for name, master in synthesized.items() if name not in final}

    counts = Counter()
    masters = {}
    resized = 0
    swapped = 0
    for name, master in final.items():
        kind = classify(name, master, synthesized, removed)
        counts[kind] += 1
        masters.setdefault(kind, Counter())[master] += 1
        if kind == "synthesized logic" and synthesized[name] != master:
            if SCAN_SWAP.match(synthesized[name]):
                swapped += 1
            else:
                resized += 1

    placed = [kind for kind in ROWS if counts[kind]] + sorted(k for k in counts if k.startswith("unclassified"))
    apart = [kind for kind in ("physical-only", "I/O pads", "blocks") if counts[kind]]
    width = max(len(kind) for kind in placed + apart + ["placed logic cells"])

    rule = "=" * width + " " + "=" * 7 + " " + "=" * 40
    print(rule)
    print(f"{'kind':<{width}} {'cells':>7} masters")
    print(rule)
    for kind in placed + ["placed logic cells"] + apart:
        if kind == "placed logic cells":
            print(f"{kind:<{width}} {sum(counts[k] for k in placed):>7}")
            continue
        top = ", ".join(f"{m} {n}" for m, n in masters[kind].most_common(3))
        more = len(masters[kind]) - 3
        print(f"{kind:<{width}} {counts[kind]:>7} {top}{f' and {more} more' if more > 0 else ''}")
    print(rule)
    print(f"synthesized cells: {len(synthesized)}, of which {len(removed)} are not in the final netlist "
          f"({', '.join(f'{m} {n}' for m, n in Counter(removed.values()).most_common())})")
    print(f"synthesized flops swapped to scan flops: {swapped}")
    print(f"other synthesized cells with a new master (resized by repair, stage unknown): {resized}")


main()
