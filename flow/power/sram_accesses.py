"""usage:
  sram_accesses.py WINDOW WINDOW_RUN_LOG WHOLE_RUN_LOG LIBERTY_DIR OUT_TSV
"""
import re
import sys
from collections import defaultdict

corner = "typ_1p20V_25C"
macros = {
    "pulse_buffer": "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "template_store": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "output_fifo": "RM_IHPSG13_2P_512x32_c2_bm_bist",
}

# fewest accesses for one record (one event for the output FIFO), from the record format and the correlator
needed = {
    ("pulse_buffer", "A", "write", "words 0 to 51"): 52,
    ("pulse_buffer", "A", "write", "words 52 to 63, never read"): 0,
    ("pulse_buffer", "B", "read", "window words 0 to 35"): 36,
    ("pulse_buffer", "B", "read", "area words 36 to 51"): 16,
    ("template_store", "A", "read", "template taps"): 8,
    ("template_store", "A", "read", "class parameters"): 1,
    ("template_store", "A", "read", "doublet coefficients"): 0,
    ("output_fifo", "A", "write", "event words"): 36,
    ("output_fifo", "B", "read", "event words"): 36,
}


def liberty_energy(directory, macro, port, state):
    """Clock pin energy in pJ for one state of a port, with its line in the Liberty file."""
    path = f"{directory}/{macro}_{corner}.lib"
    condition = {
        "read": f"{port}_MEN & !{port}_WEN & {port}_REN",
        "write": f"{port}_MEN & {port}_WEN & !{port}_REN",
    }[state]
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        found = re.search(r'when\s*:\s*"([^"]*)"', line)
        if found and " ".join(found.group(1).split()) == condition:
            for following in lines[number + 1:number + 4]:
                value = re.search(r"values\s*\(\s*([0-9.]+)\s*\)", following)
                if value:
                    return float(value.group(1)), f"{path.rsplit('/', 1)[1]} line {number + 1}"
    raise SystemExit(f"no {condition} energy in {path}")


def read_log(path):
    counts = defaultdict(dict)
    for line in open(path):
        if not line.startswith("SRAM "):
            continue
        fields = line.split()
        scope = re.sub(r"^algenib_tb\.dut\.", "", fields[1]).replace(".u_channel_sram_probe", "").replace("u_top_sram_probe", "top")
        name = fields[2]
        values = fields[3:]
        if name == "records":
            counts[scope]["records"] = int(values[0])
            continue
        if len(values) % 2:
            raise SystemExit(f"unparsed line in {path}: {line.strip()}")
        for key, value in zip(values[0::2], values[1::2]):
            counts[scope][f"{name}.{key}"] = int(value)
    channels = [f"u_channel{k}" for k in range(4)]
    if any(channel not in counts for channel in channels) or "top" not in counts:
        raise SystemExit(f"{path} lacks a probe's lines")
    return counts


def classes(counts):
    """Access counts by macro, port, kind and class, and the records that they serve."""
    wanted = ["records", "pulse_buffer_A.writes", "pulse_buffer_A.unread", "pulse_buffer_A.records",
              "pulse_buffer_B.window", "pulse_buffer_B.area", "pulse_buffer_B.loads", "pulse_buffer_B.area_passes",
              "pulse_buffer_B.untaken", "template_store.tap", "template_store.params", "template_store.coefficient",
              "template_store.untaken"]
    missing = [key for key in wanted if key not in counts]
    if missing:
        raise SystemExit(f"no count of {', '.join(missing)}")
    rows = {}
    writes = counts["pulse_buffer_A.writes"]
    unread = counts["pulse_buffer_A.unread"]
    rows[("pulse_buffer", "A", "write", "words 0 to 51")] = (writes - unread, counts["pulse_buffer_A.records"])
    rows[("pulse_buffer", "A", "write", "words 52 to 63, never read")] = (unread, counts["pulse_buffer_A.records"])
    rows[("pulse_buffer", "B", "read", "window words 0 to 35")] = (counts["pulse_buffer_B.window"], counts["pulse_buffer_B.loads"])
    rows[("pulse_buffer", "B", "read", "area words 36 to 51")] = (counts["pulse_buffer_B.area"], counts["pulse_buffer_B.area_passes"])
    correlations = counts["template_store.params"]
    rows[("template_store", "A", "read", "template taps")] = (counts["template_store.tap"], correlations)
    rows[("template_store", "A", "read", "class parameters")] = (counts["template_store.params"], correlations)
    rows[("template_store", "A", "read", "doublet coefficients")] = (counts["template_store.coefficient"], correlations)
    return rows


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    window_path, window_log, whole_log, liberty, out = sys.argv[1:]
    start, end = map(float, open(window_path).read().split())
    span = end - start
    window = read_log(window_log)
    whole = read_log(whole_log)

    merged_window = defaultdict(lambda: [0, 0])
    merged_whole = defaultdict(lambda: [0, 0])
    for channel in [f"u_channel{k}" for k in range(4)]:
        for key, (count, records) in classes(window[channel]).items():
            merged_window[key][0] += count
            merged_window[key][1] += records
        for key, (count, records) in classes(whole[channel]).items():
            merged_whole[key][0] += count
            merged_whole[key][1] += records
    for channel in [f"u_channel{k}" for k in range(4)]:
        untaken = window[channel]["pulse_buffer_B.untaken"] + window[channel]["template_store.untaken"]
        if untaken:
            print(f"{channel}: {untaken} reads whose data no register takes")
    for run, merged in ((window, merged_window), (whole, merged_whole)):
        top = run["top"]
        merged[("output_fifo", "A", "write", "event words")] = [top["output_fifo_A.writes"], top["output_fifo_A.events"]]
        merged[("output_fifo", "B", "read", "event words")] = [top["output_fifo_B.reads"], top["output_fifo_A.events"]]

    with open(out, "w") as file:
        file.write(f"# generated by flow/power/sram_accesses.py, window {start:.3f} to {end:.3f} ns; "
                   "per record from the whole workload run, counts and mW in the window for all instances\n")
        file.write("sram\tport\taccess\tclass\tper_record\tneeded_per_record\twindow_count\twindow_records\t"
                   "energy_pj\twindow_mw\texcess_mw\tenergy_source\n")
        for key in needed:
            macro_key, port, access, label = key
            macro = macros[macro_key]
            energy, source = liberty_energy(liberty, macro, port, access)
            count, records = merged_whole[key]
            if records == 0:
                raise SystemExit(f"no record for {key} in the whole run")
            per_record = count / records
            window_count, window_records = merged_window[key]
            window_mw = window_count * energy / span
            excess = max(per_record - needed[key], 0.0) / per_record if per_record else 0.0
            per = "event" if macro_key == "output_fifo" else "record"
            file.write(f"{macro_key} ({macro})\t{port}\t{access}\t{label}\t{per_record:.3f} a {per}\t{needed[key]}"
                       f"\t{window_count}\t{window_records}\t{energy:.4f}\t{window_mw:.4f}\t{window_mw * excess:.4f}\t{source}\n")


if __name__ == "__main__":
    main()
