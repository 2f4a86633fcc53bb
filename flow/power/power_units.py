"""usage:
  power_units.py OUT_DIR LEVEL INSTANCES_TSV CONNECTIONS_TSV [LEVEL INSTANCES_TSV CONNECTIONS_TSV ...]

Writes OUT_DIR/units.tsv, OUT_DIR/clocks.tsv and OUT_DIR/largest.tsv.
"""
import re
import sys
from collections import Counter, defaultdict

physical = re.compile(r"sg13g2_(fill|decap|antenna|tie|Filler|Corner)|bondpad|FILLER")
follow = {"sg13g2_slgcp_1": "CLK", "sg13g2_mux2_2": "A0", "sg13g2_IOPadIn": "pad"}
flop_master = re.compile(r"sg13g2_s?df")
generate_block = re.compile(r"^(bank|lane|g_bit)\[\d+\]$")


def unit_of(name):
    """RTL unit of a register or macro named with its hierarchy."""
    parts = [part for part in re.sub(r"_\d+$", "", name).split(".")[:-1] if not generate_block.match(part)]
    instances = [index for index, part in enumerate(parts) if part.startswith("u_")]
    if not instances:
        return None
    if parts[0].startswith("g_link["):
        return "g_link[*].u_link_receiver"
    if parts[0].startswith("u_pad_"):
        return "pads"
    depth = 2 if parts[0] == "u_record_processor" and len(instances) > 1 else 1
    return ".".join(parts[:instances[depth - 1] + 1])


def read_instances(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"unexpected header in {path}: {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_connections(path):
    pins = defaultdict(dict)
    drivers = {}
    sinks = defaultdict(list)
    masters = {}
    with open(path) as file:
        for line in file:
            # the power report drops the escapes of the database's names
            inst, master, pin, direction, net = line.rstrip("\n").replace("\\", "").split("\t")
            if inst == "PORT":
                if direction == "INPUT":
                    drivers[net] = ("PORT", pin)
                continue
            masters[inst] = master
            pins[inst][pin] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    return pins, drivers, sinks, masters


def clock_source(net, pins, drivers, masters, level):
    """Follow a clock net up through buffers, gates, muxes and pads."""
    gated = False
    path = []
    for _ in range(200):
        if net not in drivers:
            return None, gated, path
        inst, pin = drivers[net]
        if inst == "PORT":
            return clock_name(pin), gated, path
        master = masters[inst]
        if master == "sg13g2_slgcp_1" and not gated:
            gated = True
            path = [(buffer, True) for buffer, _ in path]
        if master in follow:
            net = pins[inst][follow[master]]
        elif flop_master.match(master):
            return ("tx_clk" if "divider" in inst else f"flop {inst}"), gated, path
        elif "A" in pins[inst] and len([p for p in pins[inst] if p not in ("X", "Y")]) == 1:
            path.append((inst, gated))
            net = pins[inst]["A"]
        else:
            return f"logic {master}", gated, path
    raise SystemExit(f"clock trace too long at {net}")


def clock_name(port):
    if port in ("core_clk", "ring_clk"):
        return port
    if port == "lane_clk" or re.fullmatch(r"lane\d_clk", port):
        return "rx_clk"
    return port


def analyse(level, instances, connections):
    pins, drivers, sinks, masters = connections
    for name in instances:
        if name not in masters and not physical.search(instances[name][0]) and not instances[name][0].startswith("sg13g2_IOPad"):
            raise SystemExit(f"{level}: {name} is in the power report but not in the database")

    kind = {}
    unit = {}
    clock = {}
    for name, (master, *_powers) in instances.items():
        if physical.search(master) or physical.search(name):
            kind[name] = "physical"
        elif master.startswith("RM_IHPSG13"):
            kind[name] = "sram"
            unit[name] = unit_of(name)
        elif master.startswith("sg13g2_IOPad"):
            kind[name] = "pad"
            unit[name] = "pads"
        elif master == "beam_channel":
            kind[name] = "partition"
            unit[name] = name
        elif name.startswith("clkbuf_"):
            kind[name] = "clock tree"
        elif master == "sg13g2_slgcp_1":
            kind[name] = "clock gate"
            unit[name] = unit_of(name)
        elif flop_master.match(master):
            kind[name] = "register"
            unit[name] = unit_of(name) if not name.startswith("spare_") else "spare cells"
        elif name.startswith("spare_"):
            kind[name] = "spare"
            unit[name] = "spare cells"
        elif name.startswith("hold") or master.startswith("sg13g2_dlygate"):
            kind[name] = "hold buffer"
        else:
            kind[name] = "logic"
    # every buffer between a clock pin and its source is part of that clock's tree
    tree = {}
    for name, master in masters.items():
        for pin in ("CLK", "A_CLK", "B_CLK", "core_clk", "lane_clk", "ring_clk"):
            if pin in pins[name] and (pin.endswith("CLK") or master == "beam_channel"):
                root, gated, path = clock_source(pins[name][pin], pins, drivers, masters, level)
                if name in instances:
                    clock[name] = (root, gated)
                for buffer, buffer_gated in path:
                    tree[buffer] = (root, buffer_gated)
                if master != "beam_channel":
                    break
    for name, source in tree.items():
        if name in instances:
            kind[name] = "clock tree"
            unit.pop(name, None)
            clock[name] = source
    for name in instances:
        if kind[name] == "clock tree" and name not in tree:
            root, gated, path = clock_source(pins[name]["A"], pins, drivers, masters, level)
            clock[name] = (root, gated)
            print(f"{level}: {name} ({root}) drives no clock pin")

    # logic and buffers take the unit of the registers that they feed, else of those that feed them
    for direction in ("forward", "backward"):
        for _ in range(60):
            changed = 0
            for name in instances:
                if name in unit and unit[name] is not None or kind[name] in ("physical", "clock tree"):
                    continue
                votes = Counter()
                for pin, net in pins.get(name, {}).items():
                    if direction == "forward" and drivers.get(net, (None,))[0] == name:
                        for sink, _pin in sinks[net]:
                            if unit.get(sink):
                                votes[unit[sink]] += 1
                    if direction == "backward" and drivers.get(net, (None,))[0] != name:
                        source = drivers.get(net, (None,))[0]
                        if unit.get(source):
                            votes[unit[source]] += 1
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed += 1
            if not changed:
                break
    for name in instances:
        if kind[name] not in ("physical", "clock tree") and not unit.get(name):
            unit[name] = "unassigned"
    return kind, unit, clock


def main():
    out = sys.argv[1]
    arguments = sys.argv[2:]
    if not arguments or len(arguments) % 3:
        raise SystemExit(__doc__)
    unit_rows = []
    clock_rows = []
    largest_rows = []
    for level, instances_path, connections_path in zip(arguments[0::3], arguments[1::3], arguments[2::3]):
        instances = read_instances(instances_path)
        kind, unit, clock = analyse(level, instances, read_connections(connections_path))
        total = sum(row[4] for row in instances.values())

        by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for name, (master, internal, switching, leakage, power) in instances.items():
            group = unit.get(name) or kind[name]
            by_unit[group][kind[name]][0] += 1
            by_unit[group][kind[name]][1] += power
        for group, kinds in by_unit.items():
            power = sum(value[1] for value in kinds.values())
            cells = sum(value[0] for value in kinds.values())
            detail = ", ".join(f"{name} {value[0]} {value[1] * 1e3:.3f}" for name, value in sorted(kinds.items(), key=lambda item: -item[1][1]))
            unit_rows.append((level, group, cells, kinds.get("register", [0])[0], power * 1e3, power / total, detail))

        by_clock = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for name, source in clock.items():
            root, gated = source
            part = kind[name] if kind[name] != "register" else ("gated register" if gated else "register")
            if kind[name] == "clock tree" and gated:
                part = "gated clock tree"
            by_clock[root or "none"][part][0] += 1
            by_clock[root or "none"][part][1] += instances[name][4]
        for root, parts in sorted(by_clock.items()):
            for part, (count, power) in sorted(parts.items()):
                clock_rows.append((level, root, part, count, power * 1e3, power / total))
        clock_rows.append((level, "all", "level total", len(instances), total * 1e3, 1.0))

        ordered = sorted(instances.items(), key=lambda item: -item[1][4])
        lists = [("all", ordered[:20])]
        if any(kind[name] == "pad" for name, _row in ordered[:20]):
            lists.append(("without pads", [item for item in ordered if kind[item[0]] != "pad"][:20]))
        for label, chosen in lists:
            for name, (master, internal, switching, leakage, power) in chosen:
                root = clock.get(name, (None, False))[0] or ""
                largest_rows.append((level, label, name, master, kind[name], unit.get(name) or "", root, power * 1e3, power / total))

    with open(f"{out}/units.tsv", "w") as file:
        file.write("# generated by flow/power/power_units.py\n")
        file.write("level\tunit\tcells\tregisters\tpower_mw\tshare_of_level\tby_kind (kind cells mW)\n")
        for level, group, cells, registers, power, share, detail in sorted(unit_rows, key=lambda row: (row[0], -row[4])):
            file.write(f"{level}\t{group}\t{cells}\t{registers}\t{power:.4f}\t{share:.4f}\t{detail}\n")
    with open(f"{out}/clocks.tsv", "w") as file:
        file.write("# generated by flow/power/power_units.py\n")
        file.write("level\tclock\tpart\tcells\tpower_mw\tshare_of_level\n")
        for row in clock_rows:
            file.write("\t".join([row[0], row[1], row[2], str(row[3]), f"{row[4]:.4f}", f"{row[5]:.4f}"]) + "\n")
    with open(f"{out}/largest.tsv", "w") as file:
        file.write("# generated by flow/power/power_units.py\n")
        file.write("level\tlist\tinstance\tcell\tkind\tunit\tclock\tpower_mw\tshare_of_level\n")
        for row in largest_rows:
            file.write("\t".join(map(str, row[:7])) + f"\t{row[7]:.4f}\t{row[8]:.4f}\n")


if __name__ == "__main__":
    main()
