"""usage:
  bank_activity.py probe REGISTERS_JSON BANKS_JSON PROBE_SV
  bank_activity.py table BANKS_JSON COUNTS WINDOW OUT_DIR
  bank_activity.py window COUNTS WINDOW
"""
import json
import re
import sys
from collections import defaultdict

top = "algenib_tb.dut"
flop_types = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
lane_pins = ["lane0_frame", "lane1_frame", "lane2_frame", "lane3_frame"]
sram_types = {
    "RM_IHPSG13_2P_512x16_c2_bm_bist": ["A", "B"],
    "RM_IHPSG13_2P_512x32_c2_bm_bist": ["A", "B"],
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ["A"],
}


def load(path):
    module = json.load(open(path))["modules"]["algenib"]
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        is_reg = declared_as_reg(net.get("attributes", {}))
        for index, bit in enumerate(net["bits"]):
            names[bit].append((name, index, is_reg))
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            output = directions.get(port) == "output" or (cell["type"] in flop_types and port == "Q")
            if output:
                for bit in bits:
                    drivers[bit] = (cell_name, cell, port)
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name
    return module, names, drivers, ports


source_lines = {}


def declared_as_reg(attributes):
    place = re.match(r"(.+):(\d+)\.", attributes.get("src", ""))
    if not place:
        return False
    path, line = place.group(1), int(place.group(2))
    if path not in source_lines:
        source_lines[path] = open(path).read().splitlines()
    return re.search(r"\breg\b", source_lines[path][line - 1]) is not None


def visible(names, bit):
    """The name of the register that drives a bit: where it is declared, else the deepest."""
    found = sorted(names.get(bit, []), key=lambda item: (not item[2], -item[0].count("."), item[0]))
    return found[0][:2] if found else None


def clock_root(bit, names, drivers, ports):
    """Follow a clock net through gates, muxes, delays and pads to its source."""
    gates = []
    while True:
        if bit in ports:
            return ports[bit], gates, bit
        cell_name, cell, port = drivers[bit]
        kind = cell["type"]
        if kind == "sg13g2_slgcp_1":
            gates.append(cell_name.lstrip("\\").rsplit(".", 1)[0])
            bit = cell["connections"]["CLK"][0]
        elif kind == "sg13g2_mux2_2":
            bit = cell["connections"]["A0"][0]
        elif kind == "sg13g2_dlygate4sd2_1":
            bit = cell["connections"]["A"][0]
        elif kind == "sg13g2_IOPadIn":
            bit = cell["connections"]["pad"][0]
        elif kind in flop_types:
            return visible(names, bit)[0], gates, bit
        else:
            raise SystemExit(f"clock net driven by {kind} {cell_name}")


def clock_name(root):
    if root == "core_clk":
        return "core_clk"
    if root == "ring_clk":
        return "ring_clk"
    lane = re.fullmatch(r"lane(\d)_clk", root)
    if lane:
        return f"rx_clk{lane.group(1)}"
    if root.endswith("divider"):
        return "tx_clk"
    raise SystemExit(f"unknown clock source {root}")


def reference(path):
    return top + "." + path


def probe(registers_json, banks_json, probe_sv):
    module, names, drivers, ports = load(registers_json)
    banks = {}
    clock_nets = {}
    gate_paths = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            gate_paths.add(cell_name.lstrip("\\").rsplit(".", 1)[0])
        if cell["type"] not in flop_types:
            continue
        edge = "posedge" if cell["parameters"].get("CLK_POLARITY", "1").endswith("1") else "negedge"
        root, gates, root_bit = clock_root(cell["connections"]["CLK"][0], names, drivers, ports)
        clock = clock_name(root)
        clock_nets[clock] = visible(names, root_bit)[0] if root_bit not in ports else root
        enable = cell["connections"].get("EN")
        if enable is None:
            enable_key = "none"
        else:
            enable_key = f"{enable[0]}/{cell['parameters'].get('EN_POLARITY', '1')[-1]}"
        for bit in cell["connections"]["Q"]:
            found = visible(names, bit)
            if found is None:
                raise SystemExit(f"unnamed flop output in {cell_name}")
            name, index = found
            # an array element written at a variable index gets one enable for each bit
            if re.search(r"\[\d+\]$", name):
                enable_key = "element"
            key = (name, clock, edge, tuple(gates), enable_key)
            bank = banks.setdefault(key, {"reg": name, "clock": clock, "edge": edge, "bits": set(),
                                          "gates": list(gates)})
            bank["bits"].add(index)
    if set(clock_nets) != {"core_clk", "tx_clk", "ring_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"}:
        raise SystemExit(f"clocks found: {sorted(clock_nets)}")

    srams = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] in sram_types:
            for port in sram_types[cell["type"]]:
                root, gates, root_bit = clock_root(cell["connections"][f"{port}_CLK"][0], names, drivers, ports)
                srams.append({"instance": cell_name.lstrip("\\"), "type": cell["type"], "port": port,
                              "clock": clock_name(root)})

    per_reg = defaultdict(int)
    for bank in banks.values():
        per_reg[bank["reg"]] += 1
    listed = []
    for bank in sorted(banks.values(), key=lambda item: (item["reg"], min(item["bits"]))):
        net = module["netnames"][bank["reg"]]
        positions = sorted(sv_index(net, index) for index in bank["bits"])
        runs = bit_runs(positions)
        split = per_reg[bank["reg"]] > 1
        name = bank["reg"] + ("[" + ",".join(f"{high}:{low}" for high, low in runs) + "]" if split else "")
        expression = reference(bank["reg"])
        if split:
            expression = "{" + ", ".join(f"{reference(bank['reg'])}[{high}:{low}]" for high, low in reversed(runs)) + "}"
        listed.append({"index": len(listed), "bank": name, "reg": bank["reg"], "clock": bank["clock"],
                       "edge": bank["edge"], "width": len(bank["bits"]), "bits": sorted(bank["bits"]), "gates": bank["gates"],
                       "expression": expression, "split": split})
    json.dump({"clock_nets": clock_nets, "gates": sorted(gate_paths), "banks": listed, "srams": srams}, open(banks_json, "w"), indent=1)

    lines = ["// generated by flow/power/bank_activity.py probe", "`timescale 1ns/1ps", "module bank_probe;",
             "  real from_ns = 0.0;", "  real to_ns = 1.0e12;", "  string counts;",
             f"  longint changes [0:{len(listed) - 1}];",
             f"  longint reads [0:{len(srams) - 1}];", f"  longint writes [0:{len(srams) - 1}];",
             "  longint edges [string];", "  real first_rise [0:3];", "  real last_fall [0:3];",
             "  longint frame_cycles [0:3];",
             f"  longint gate_edges [0:{len(gate_paths) - 1}];", ""]
    lines += ["  initial begin",
              "    void'($value$plusargs(\"window_from_ns=%f\", from_ns));",
              "    void'($value$plusargs(\"window_to_ns=%f\", to_ns));",
              "    void'($value$plusargs(\"bank_counts=%s\", counts));",
              "    foreach (changes[i]) changes[i] = 0;",
              "    foreach (reads[i]) begin reads[i] = 0; writes[i] = 0; end",
              "    foreach (frame_cycles[i]) begin frame_cycles[i] = 0; first_rise[i] = -1.0; last_fall[i] = -1.0; end",
              "    foreach (gate_edges[i]) gate_edges[i] = 0;",
              "  end", ""]
    lines.append("  function automatic bit inside_window();")
    lines.append("    return $realtime > from_ns && $realtime <= to_ns;")
    lines.append("  endfunction")
    lines.append("")
    for lane, pin in enumerate(lane_pins):
        lines.append(f"  always @(posedge {reference(pin)}) if (first_rise[{lane}] < 0) first_rise[{lane}] = $realtime;")
        lines.append(f"  always @(negedge {reference(pin)}) last_fall[{lane}] = $realtime;")
        lines.append(f"  always @(posedge {reference(pin.replace('frame', 'clk'))}) if (inside_window() && {reference(pin)}) frame_cycles[{lane}]++;")
    lines.append("")
    for index, path in enumerate(sorted(gate_paths)):
        lines.append(f"  always @(posedge {reference(path)}.gated_clk) if (inside_window()) gate_edges[{index}]++;")
    lines.append("")

    groups = defaultdict(list)
    for bank in listed:
        groups[(bank["clock"], bank["edge"])].append(bank)
    for (clock, edge), members in sorted(groups.items()):
        label = f"{clock} {edge}"
        for bank in members:
            lines.append(f"  logic [{bank['width'] - 1}:0] last_{bank['index']};")
        lines.append(f"  always @({edge} {reference(clock_nets[clock])}) begin")
        lines.append(f"    if (inside_window()) begin")
        lines.append(f"      edges[\"{label}\"]++;")
        for bank in members:
            lines.append(f"      if ({bank['expression']} !== last_{bank['index']}) changes[{bank['index']}]++;")
        lines.append("    end")
        for bank in members:
            lines.append(f"    last_{bank['index']} = {bank['expression']};")
        lines.append("  end")
        lines.append("")

    for index, sram in enumerate(srams):
        path = reference(sram["instance"])
        port = sram["port"]
        lines.append(f"  always @(posedge {path}.{port}_CLK) begin")
        lines.append(f"    if (inside_window() && {path}.{port}_MEN === 1'b1) begin")
        lines.append(f"      if ({path}.{port}_WEN === 1'b1) writes[{index}]++;")
        lines.append(f"      else if ({path}.{port}_REN === 1'b1) reads[{index}]++;")
        lines.append("    end")
        lines.append("  end")
    lines.append("")

    lines.append("  final begin")
    lines.append("    int file;")
    lines.append("    if (counts == \"\") counts = \"bank_counts.txt\";")
    lines.append("    file = $fopen(counts, \"w\");")
    lines.append("    $fwrite(file, \"window %.3f %.3f\\n\", from_ns, to_ns);")
    lines.append("    foreach (first_rise[i]) $fwrite(file, \"lane %0d %.3f %.3f %0d\\n\", i, first_rise[i], last_fall[i], frame_cycles[i]);")
    lines.append("    foreach (gate_edges[i]) $fwrite(file, \"gate %0d %0d\\n\", i, gate_edges[i]);")
    lines.append("    foreach (edges[label]) $fwrite(file, \"edges %s %0d\\n\", label, edges[label]);")
    lines.append("    foreach (changes[i]) $fwrite(file, \"bank %0d %0d\\n\", i, changes[i]);")
    lines.append("    foreach (reads[i]) $fwrite(file, \"sram %0d %0d %0d\\n\", i, reads[i], writes[i]);")
    lines.append("    $fclose(file);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind algenib bank_probe u_bank_probe();")
    open(probe_sv, "w").write("\n".join(lines) + "\n")


def sv_index(net, index):
    offset = net.get("offset", 0)
    if net.get("upto"):
        return offset + len(net["bits"]) - 1 - index
    return offset + index


def bit_runs(positions):
    runs = []
    for position in positions:
        if runs and runs[-1][0] == position - 1:
            runs[-1][0] = position
        else:
            runs.append([position, position])
    return [(high, low) for high, low in reversed(runs)]


def read_counts(path):
    counts = {"bank": {}, "sram": {}, "edges": {}, "lane": {}, "gate": {}}
    for line in open(path):
        fields = line.split()
        if fields[0] == "window":
            counts["window"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "lane":
            counts["lane"][int(fields[1])] = (float(fields[2]), float(fields[3]), int(fields[4]))
        elif fields[0] == "edges":
            counts["edges"][f"{fields[1]} {fields[2]}"] = int(fields[3])
        elif fields[0] == "gate":
            counts["gate"][int(fields[1])] = int(fields[2])
        elif fields[0] == "bank":
            counts["bank"][int(fields[1])] = int(fields[2])
        elif fields[0] == "sram":
            counts["sram"][int(fields[1])] = (int(fields[2]), int(fields[3]))
        else:
            raise SystemExit(f"unparsed line in {path}: {line.strip()}")
    return counts


def window(counts_path, window_path):
    counts = read_counts(counts_path)
    lanes = counts["lane"]
    if len(lanes) != 4 or any(rise < 0 or fall < 0 for rise, fall, records in lanes.values()):
        raise SystemExit("a lane carried no record")
    start = max(rise for rise, fall, records in lanes.values())
    end = min(fall for rise, fall, records in lanes.values())
    if end <= start:
        raise SystemExit(f"no interval in which all four lanes carry records ({start} to {end})")
    open(window_path, "w").write(f"{start:.3f} {end:.3f}\n")
    print(f"window {start:.3f} {end:.3f} ns, {end - start:.1f} ns")


def table(banks_json, counts_path, window_path, out):
    listed = json.load(open(banks_json))
    counts = read_counts(counts_path)
    start, end = map(float, open(window_path).read().split())
    if abs(counts["window"][0] - start) > 0.01 or abs(counts["window"][1] - end) > 0.01:
        raise SystemExit(f"counts are over {counts['window']}, not the window {start} {end}")
    gate_index = {path: index for index, path in enumerate(listed["gates"])}
    rows = []
    for bank in listed["banks"]:
        edges = counts["edges"].get(f"{bank['clock']} {bank['edge']}", 0)
        if edges == 0:
            raise SystemExit(f"no {bank['clock']} edge in the window for {bank['bank']}")
        changes = counts["bank"][bank["index"]]
        clocked = edges
        if bank["gates"]:
            clocked = min(counts["gate"][gate_index[path]] for path in bank["gates"])
        share = changes / edges
        clocked_share = clocked / edges
        rows.append({"bank": bank, "edges": edges, "changes": changes, "share": share,
                     "clocked_share": clocked_share, "held": bank["width"] * (1 - share),
                     "held_clocked": bank["width"] * max(clocked_share - share, 0.0),
                     "family": re.sub(r"^u_channel\d\.", "u_channel*.", bank["bank"])})

    shares = defaultdict(list)
    for row in rows:
        shares[row["family"]].append(row["share"])
    for row in rows:
        row["spread"] = max(shares[row["family"]]) - min(shares[row["family"]])
        row["copies"] = len(shares[row["family"]])

    header = ("bank\twidth\tclock\tgate\tedges\tchanges\tshare\tclocked_share\twidth_x_(1-share)"
              "\tbits_held_while_clocked\tshare_spread_over_channels\n")

    def write(path, selected, note):
        with open(path, "w") as file:
            file.write(f"# generated by flow/power/bank_activity.py table, window {start:.3f} to {end:.3f} ns, {note}\n")
            file.write(header)
            for row in selected:
                bank = row["bank"]
                gate = ",".join(bank["gates"]) if bank["gates"] else "none"
                clock = bank["clock"] + (" negedge" if bank["edge"] == "negedge" else "")
                spread = f"{row['spread']:.4f}" if row["copies"] == 4 else "-"
                file.write(f"{bank['bank']}\t{bank['width']}\t{clock}\t{gate}\t{row['edges']}\t{row['changes']}"
                           f"\t{row['share']:.4f}\t{row['clocked_share']:.4f}\t{row['held']:.2f}"
                           f"\t{row['held_clocked']:.2f}\t{spread}\n")

    shown = [row for row in rows if not re.match(r"u_channel[123]\.", row["bank"]["bank"])]
    idle_order = sorted(shown, key=lambda row: (-row["held_clocked"], -row["held"], row["bank"]["bank"]))
    write(f"{out}/banks.tsv", idle_order, "u_channel0 and the top, by bits held while clocked")
    write(f"{out}/banks_all.tsv", sorted(rows, key=lambda row: row["bank"]["bank"]), "every bank")
    busy = sorted(shown, key=lambda row: (-row["share"], -row["bank"]["width"], row["bank"]["bank"]))
    write(f"{out}/banks_busy.tsv", [row for row in busy if row["share"] >= 0.25], "banks that change on at least a quarter of their clock's edges")

    totals = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for row in rows:
        name = row["bank"]["bank"]
        level = name.split(".")[0] if name.startswith("u_channel") else "top"
        key = (level, row["bank"]["clock"] if not row["bank"]["clock"].startswith("rx_clk") else "rx_clk")
        total = totals[key]
        total[0] += row["bank"]["width"]
        total[1] += row["bank"]["width"] if not row["bank"]["gates"] else 0
        total[2] += row["bank"]["width"] * row["share"]
        total[3] += row["bank"]["width"] * row["clocked_share"]
        total[4] += row["held_clocked"]
    with open(f"{out}/banks_summary.tsv", "w") as file:
        file.write(f"# generated by flow/power/bank_activity.py table, window {start:.3f} to {end:.3f} ns\n")
        file.write("level\tclock\tbits\tungated_bits\tbits_changing_per_edge\tbits_clocked_per_edge\tbits_held_while_clocked\n")
        for (level, clock), total in sorted(totals.items()):
            file.write(f"{level}\t{clock}\t{total[0]}\t{total[1]}\t{total[2]:.1f}\t{total[3]:.1f}\t{total[4]:.1f}\n")


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "probe" and len(sys.argv) == 5:
        probe(*sys.argv[2:])
    elif command == "table" and len(sys.argv) == 6:
        table(*sys.argv[2:])
    elif command == "window" and len(sys.argv) == 4:
        window(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
