"""usage:
  savings.py OUT_DIR BANKS_ALL_TSV ENABLES_TSV WINDOW SRAM_TSV BEAM_CHANNEL_INSTANCES BEAM_CHANNEL_CONNECTIONS TOP_INSTANCES TOP_CONNECTIONS

Writes OUT_DIR/gating.tsv (ungated banks worth a clock gate) and OUT_DIR/savings.tsv.
"""
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import analyse, read_connections, read_instances, unit_of

channels = 4
smallest_gated_bank = 8
template_words = 8
template_word_bits = 64


def read_banks(path):
    with open(path) as file:
        file.readline()
        header = file.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in file]
    for row in rows:
        for key in ("width", "edges", "changes"):
            row[key] = int(row[key])
        for key in ("share", "clocked_share"):
            row[key] = float(row[key])
    return rows


def register_bank(level, name):
    reg = re.sub(r"(\[\d+\])?(_\d+)?$", "", name)
    return ("u_channel0." + reg) if level == "beam_channel" else reg


def energies(level, instances_path, connections_path, banks, span_ns):
    """Per-edge energies in pJ: a held register's clock pin, the leaf buffer's share of a sink, a clock gate."""
    instances = read_instances(instances_path)
    connections = read_connections(connections_path)
    kind, unit, clock = analyse(level, instances, connections)
    pins, drivers, sinks, masters = connections
    held = {row["bank"] for row in banks if row["changes"] == 0 and row["clock"] == "core_clk" and row["gate"] == "none"}
    core_edges = next(row["edges"] for row in banks if row["clock"] == "core_clk")
    frequency = core_edges / span_ns
    held_power = [instances[name][1] for name in instances
                  if kind[name] == "register" and clock.get(name) == ("core_clk", False) and register_bank(level, name) in held]
    if len(held_power) < 32:
        raise SystemExit(f"{level}: only {len(held_power)} held registers matched to the banks")
    leaves = [name for name in instances if kind[name] == "clock tree" and clock.get(name) == ("core_clk", False)
              and all(kind.get(sink, "") in ("register", "clock gate", "sram") for sink, _pin in sinks[pins[name]["X"]])]
    leaf_power = sum(instances[name][4] for name in leaves)
    leaf_sinks = sum(len(sinks[pins[name]["X"]]) for name in leaves)
    gates = [instances[name][4] for name in instances if kind[name] == "clock gate"]
    to_pj = 1e12 / (frequency * 1e9)
    return {"held": statistics.mean(held_power) * to_pj, "held_registers": len(held_power),
            "leaf": leaf_power / leaf_sinks * to_pj, "leaves": len(leaves), "leaf_sinks": leaf_sinks,
            "gate": statistics.mean(gates) * to_pj if gates else None, "frequency_ghz": frequency}


def main():
    if len(sys.argv) != 10:
        raise SystemExit(__doc__)
    out, banks_path, enables_path, window_path, sram_path = sys.argv[1:6]
    channel_instances, channel_connections, top_instances, top_connections = sys.argv[6:]
    start, end = map(float, open(window_path).read().split())
    span = end - start
    banks = read_banks(banks_path)
    load = {}
    with open(enables_path) as file:
        file.readline()
        file.readline()
        for line in file:
            bank, kind, enabled = line.rstrip("\n").split("\t")
            load[bank] = (kind, int(enabled) if enabled else None)
    channel = energies("beam_channel", channel_instances, channel_connections,
                       [row for row in banks if row["bank"].startswith("u_channel0.")], span)
    top = energies("top", top_instances, top_connections,
                   [row for row in banks if not row["bank"].startswith("u_channel")], span)
    gate_pj = channel["gate"]

    # an ungated bank keeps the edges of its load condition, or with a new enable only those in which it changes,
    # and its gate takes every edge
    candidates = []
    for row in banks:
        if row["gate"] != "none" or re.match(r"u_channel[123]\.", row["bank"]):
            continue
        kind, enabled = load.get(row["bank"], ("missing", None))
        if kind == "missing":
            raise SystemExit(f"no load condition for {row['bank']}")
        if kind == "never":
            continue
        in_channel = row["bank"].startswith("u_channel0.")
        level = channel if in_channel else top
        kept = enabled if kind == "enable" else row["changes"]
        saving_pj = row["width"] * (row["edges"] - kept) * (level["held"] + level["leaf"]) - row["edges"] * gate_pj
        saving_mw = saving_pj / span * (channels if in_channel else 1)
        if saving_mw > 0:
            candidates.append((saving_mw, row, in_channel, kind, kept / row["edges"]))
    candidates.sort(key=lambda item: (-item[0], item[1]["bank"]))

    def unit(row):
        name = row["bank"]
        if name.startswith("u_channel0."):
            return "u_channel*." + (unit_of(name[len("u_channel0."):]) or "")
        return unit_of(name) or name.split(".")[0]

    with open(f"{out}/gating.tsv", "w") as file:
        file.write(f"# generated by flow/power/savings.py; the u_channel0 banks count for all four channels, "
                   f"banks under {smallest_gated_bank} bits are left ungated\n")
        file.write("bank\tunit\twidth\tclock\tshare\tgate_enable\tenabled_share\tsaving_mw\n")
        for saving, row, in_channel, kind, enabled_share in candidates:
            if row["width"] < smallest_gated_bank:
                continue
            name = row["bank"].replace("u_channel0.", "u_channel*.") if in_channel else row["bank"]
            enable = "load condition" if kind == "enable" else "new enable"
            file.write(f"{name}\t{unit(row)}\t{row['width']}\t{row['clock']}\t{row['share']:.4f}\t{enable}"
                       f"\t{enabled_share:.4f}\t{saving:.4f}\n")

    planned = [item for item in candidates if item[1]["width"] >= smallest_gated_bank and item[3] == "enable"]
    new_enable = [item for item in candidates if item[1]["width"] >= smallest_gated_bank and item[3] == "always"]
    left = [item for item in candidates if item[1]["width"] < smallest_gated_bank]
    by_unit = defaultdict(lambda: [0, 0.0])
    for saving, row, in_channel, kind, enabled_share in planned:
        by_unit[unit(row)][0] += 1
        by_unit[unit(row)][1] += saving

    sram = {}
    with open(sram_path) as file:
        file.readline()
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            sram[(row["sram"].split()[0], row["class"])] = row
    taps = sram[("template_store", "template taps")]
    reserved = sram[("pulse_buffer", "words 52 to 63, never read")]
    correlations = int(taps["window_records"])
    template_cost = (correlations * template_words * template_word_bits * (channel["held"] + channel["leaf"])
                     + channels * template_words * (span * channel["frequency_ghz"]) * gate_pj) / span

    with open(f"{out}/savings.tsv", "w") as file:
        file.write(f"# generated by flow/power/savings.py, window {start:.3f} to {end:.3f} ns, chip figures at typical\n")
        file.write("finding\tplanned fix\tgross_mw\tcost_mw\tnet_mw\tbasis\n")
        gating_total = sum(item[0] for item in planned)
        file.write(f"ungated banks that hold, with a load condition\tclock gate on the load condition or own reset, "
                   f"{len(planned)} banks of {smallest_gated_bank} bits or more\t{gating_total:.3f}\tgates included\t{gating_total:.3f}"
                   f"\theld register {channel['held'] * 1e3:.1f} fJ and leaf {channel['leaf'] * 1e3:.1f} fJ an edge in the partition, "
                   f"{top['held'] * 1e3:.1f} and {top['leaf'] * 1e3:.1f} fJ in the top, gate {gate_pj * 1e3:.1f} fJ\n")
        for name, (count, saving) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
            file.write(f"  of which {name}\t{count} banks\t{saving:.3f}\t\t{saving:.3f}\tgating.tsv\n")
        bound = sum(item[0] for item in new_enable)
        file.write(f"ungated banks loaded on every edge that seldom change\ta new enable and clock gate, "
                   f"{len(new_enable)} banks of {smallest_gated_bank} bits or more\t{bound:.3f}\tgates included\t{bound:.3f}"
                   f"\tan upper bound: the new enable is taken as true only when the bank changes\n")
        file.write(f"  not planned: {len(left)} banks under {smallest_gated_bank} bits\t\t{sum(item[0] for item in left):.3f}\t\t0\tgating.tsv\n")
        gross = float(taps["excess_mw"])
        file.write(f"template store read four times a record\thold the class's {template_words} template words in gated registers"
                   f"\t{gross:.3f}\t{template_cost:.3f}\t{gross - template_cost:.3f}"
                   f"\t{taps['energy_pj']} pJ a read, {template_words * template_word_bits} registers a channel loaded once a record\n")
        gross = float(reserved["excess_mw"])
        file.write(f"pulse buffer writes of words 52 to 63\twrite enable only for words 0 to 51\t{gross:.3f}\t0\t{gross:.3f}"
                   f"\t{reserved['energy_pj']} pJ a write\n")
    print(f"partition: held register {channel['held'] * 1e3:.2f} fJ ({channel['held_registers']} registers), "
          f"leaf {channel['leaf'] * 1e3:.2f} fJ ({channel['leaves']} leaves, {channel['leaf_sinks']} sinks), gate {gate_pj * 1e3:.2f} fJ")
    print(f"top: held register {top['held'] * 1e3:.2f} fJ ({top['held_registers']} registers), "
          f"leaf {top['leaf'] * 1e3:.2f} fJ ({top['leaves']} leaves, {top['leaf_sinks']} sinks)")


if __name__ == "__main__":
    main()
