import argparse
import json
import math
import os
import re
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "checks", "sim"))
from simtools import JOBS, CheckFailure, kit_file, macros_in, run, sram_models, verdict, verilator_cells, verilator_pads  # noqa: E402

GENERATOR = "flow/power/workload_window.py"
CORNER = "typ_1p20V_25C"
LANES = 4
PARTITION = "beam_channel"

# one idle word between records at the 20 ns lane period, with margin
GAP_NS = 40.0

# states at a port's clock edge, as enable, write and read
KINDS = {"101": "read", "110": "write", "111": "both"}


# simulation

def simulate(design_path, out_dir):
    design = json.load(open(design_path))
    bench = design["bench"]
    obj_dir = os.path.join(out_dir, "obj")
    os.makedirs(obj_dir, exist_ok=True)
    sources = design["files"] + bench["files"]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing source {path}")
    models = sram_models(macros_in(sources))
    models += [kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v"), verilator_cells(os.path.join(out_dir, "cells")),
               verilator_pads(os.path.join(out_dir, "cells"))]
    folders = sorted({os.path.dirname(path) or "." for path in sources})

    # options of the sign-off command's bench build
    options = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--binary", "-j", JOBS,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", bench["top"], "--Mdir", obj_dir,
               "-o", "bench"] + [f"-I{folder}" for folder in folders]
    started = time.time()
    run(["verilator", *options, *models, *sources, os.path.join(HERE, "workload_probe.sv")],
        os.path.join(out_dir, "build.log"), 3600)
    binary = os.path.join(obj_dir, "bench")
    if not os.path.isfile(binary):
        raise CheckFailure(f"verilator built no bench, see {out_dir}/build.log")
    built = time.time()

    # the plusargs of the sign-off command's power run, named test=workload,cases=cases
    core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")
    cases = bench["data"][0]
    log = os.path.join(out_dir, "run.log")
    run([binary, "+verilator+seed+1", "+test=workload", f"+cases={cases}", f"+period_ns={core['period_ns']}"],
        log, 1800)
    print(f"{design_path}: verilator {built - started:.0f} s, workload {time.time() - built:.0f} s, {log}")
    return log


# trace

def read_trace(log):
    if not os.path.isfile(log):
        raise CheckFailure(f"missing trace {log}")
    frames = {lane: [] for lane in range(LANES)}
    edges = []
    passed = False
    for line in open(log):
        if line.startswith("BENCH PASS"):
            passed = True
        if not line.startswith("POWER "):
            continue
        words = line.split()
        if words[1] == "frame" and len(words) == 5:
            frames[int(words[2])].append((float(words[4]), int(words[3])))
        elif words[1] == "port" and len(words) == 6:
            path = re.sub(r"\.power_port_[ab]$", "", words[2])
            edges.append((path, words[3], words[4], float(words[5])))
        else:
            raise CheckFailure(f"unparsed line in {log}: {line.strip()}")
    if not passed:
        raise CheckFailure(f"the workload did not pass in {log}")
    return frames, edges


# the intervals in which each lane's frame strobe is high
def lane_records(frames):
    lanes = {}
    for lane, changes in frames.items():
        spans = []
        rise = None
        for moment, value in changes:
            if value and rise is None:
                rise = moment
            elif not value and rise is not None:
                spans.append((rise, moment))
                rise = None
        if rise is not None:
            raise CheckFailure(f"lane {lane} frame strobe still high at the end of the run")
        if not spans:
            raise CheckFailure(f"lane {lane} carries no record")
        lanes[lane] = spans
    return lanes


def longest_gap(spans, start, end):
    gap = 0.0
    covered = start
    for rise, fall in spans:
        if fall <= start:
            continue
        if rise >= end:
            break
        gap = max(gap, rise - covered)
        covered = max(covered, fall)
    return max(gap, end - covered)


def traffic(lanes):
    first = max(spans[0][0] for spans in lanes.values())
    last = min(spans[-1][1] for spans in lanes.values())
    if last <= first:
        raise CheckFailure("the four lanes never carry records together")
    return first, last


def window_of(lanes, period):
    first, last = traffic(lanes)
    cycles_from = math.ceil(first / period)
    cycles_to = math.floor(last / period)
    return round(cycles_from * period, 3), round(cycles_to * period, 3)


# Liberty

def clock_energies(macro):
    path = kit_file("sg13g2_sram", "lib", f"{macro}_{CORNER}.lib")
    text = open(path).read()
    lines = text.split("\n")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise CheckFailure(f"{path}: energy unit is not 1 pF x 1 V^2 = 1 pJ")
    ports = {}
    pin = None
    depth = 0
    group = None
    for number, line in enumerate(lines, 1):
        match = re.match(r"\s*pin\s*\(\s*([AB])_CLK\s*\)", line)
        if match and pin is None:
            pin, depth = match.group(1), 0
            ports[pin] = {}
        if pin is not None:
            when = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
            if when:
                group = {"when": when.group(1), "line": number}
            value = re.match(r"\s*values\s*\(\s*([-0-9.eE]+)\s*\)", line)
            if value and group is not None:
                group.setdefault("values", []).append(float(value.group(1)))
                if len(group["values"]) == 2:
                    state = clock_state(group["when"], pin)
                    ports[pin][state] = {"pj": sum(group["values"]), "rise_pj": group["values"][0],
                                         "when": group["when"], "line": group["line"]}
                    group = None
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                pin = None
    for port, states in ports.items():
        if len(states) != 8:
            raise CheckFailure(f"{path}: {port}_CLK has {len(states)} of 8 internal_power states")
    if not ports:
        raise CheckFailure(f"{path}: no clock pin found")
    return path, ports


def clock_state(when, port):
    bits = ""
    for signal in ("MEN", "WEN", "REN"):
        if re.search(rf"!\s*{port}_{signal}\b", when):
            bits += "0"
        elif re.search(rf"\b{port}_{signal}\b", when):
            bits += "1"
        else:
            raise CheckFailure(f"when '{when}' does not name {port}_{signal}")
    return bits


# counts and power in a window

def count_accesses(edges, start, end):
    counts = {}
    for path, port, state, moment in edges:
        if start < moment <= end:
            ports = counts.setdefault(path, {})
            states = ports.setdefault(port, {})
            states[state] = states.get(state, 0) + 1
    return counts


def counted_power(counts, energies, start, end):
    energy = 0.0
    for port, states in counts.items():
        for state, count in states.items():
            if state == "bist":
                raise CheckFailure("a port was clocked with its BIST inputs selected")
            energy += count * energies[port][state]["pj"]
    return energy / (end - start)


def read_instances(path):
    if not os.path.isfile(path):
        raise CheckFailure(f"missing power report {path}")
    table = {}
    for number, line in enumerate(open(path)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            if fields[:2] != ["instance", "cell"] or "total_w" not in fields:
                raise CheckFailure(f"{path}: unexpected header {line.strip()}")
            total = fields.index("total_w")
            continue
        if fields[1].startswith("RM_IHPSG13_"):
            table[fields[0]] = (fields[1], float(fields[total]))
    if not table:
        raise CheckFailure(f"{path} lists no SRAM")
    return table


def level_settings(name, trace, instances_path, start, end, partition_report=None):
    design = json.load(open(f"designs/{name}.json"))
    prefix = f"{design['bench']['top']}.{design['bench'].get('instance', 'dut')}."
    counts = count_accesses(trace[1], start, end)
    macro_mw = {}
    rows = []
    for path, (cell, total_w) in sorted(read_instances(instances_path).items()):
        _, energies = clock_energies(cell)
        own = counts.get(prefix + path)
        if own is None:
            raise CheckFailure(f"{prefix + path} made no access in the window")
        counted = counted_power(own, energies, start, end)
        difference = round(counted - total_w * 1e3, 5)
        if cell in macro_mw and macro_mw[cell] != difference:
            raise CheckFailure(f"two instances of {cell} at {name} differ: {macro_mw[cell]} and {difference} mW")
        macro_mw[cell] = difference
        rows.append((prefix + path, cell, own, counted, total_w * 1e3, difference))
    if PARTITION in design["macros"] and partition_report:
        macro_mw[PARTITION] = partition_power(partition_report, start, end)
        rows.append((PARTITION, PARTITION, {}, macro_mw[PARTITION], 0.0, macro_mw[PARTITION]))
    return macro_mw, rows


# The top matches a partition report only if that run read the partition's GDS, which a run of the power
# and ir checks alone does not, and then counts the partition by its Liberty without power. Such a run of
# the top takes the partition's windowed figure as macro_mw; a complete run takes the partition's report.
def partition_power(path, start, end):
    if not path or not os.path.isfile(path):
        raise CheckFailure(f"missing partition report {path}")
    report = json.load(open(path))
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        raise CheckFailure(f"{path}: no passing power check")
    counted = f"activity is counted from {start:.6g} to {end:.6g} ns"
    if not any(note.startswith(counted) for note in power.get("notes", [])):
        raise CheckFailure(f"{path}: its power is not counted in the window {start:.3f} to {end:.3f} ns")
    return round(report["figures"]["power_mw"], 5)


def include_text(start, end, macro_mw, instances_path, partition_report):
    source = f", {instances_path}" if instances_path else ""
    source += f" and {partition_report}" if PARTITION in macro_mw else ""
    lines = [f"# generated by {GENERATOR} from the workload simulation{source}; do not edit",
             "[power]",
             f"from_ns = {start:.3f}",
             f"to_ns = {end:.3f}"]
    for cell in sorted(macro_mw):
        lines.append(f"macro_mw.{cell} = {macro_mw[cell]:.5f}")
    return "\n".join(lines) + "\n"


def print_counts(trace, start, end):
    counts = count_accesses(trace[1], start, end)
    print(f"window {start:.3f} to {end:.3f} ns ({end - start:.3f} ns)")
    print("instance\tport\tread\twrite\tboth\tother\tcounted_mw")
    for path in sorted(counts):
        cell = instance_cell(path)
        _, energies = clock_energies(cell)
        for port in sorted(counts[path]):
            states = counts[path][port]
            other = sum(count for state, count in states.items() if state not in KINDS)
            power = counted_power({port: states}, energies, start, end)
            print(f"{path}\t{port}\t" + "\t".join(str(states.get(state, 0)) for state in KINDS) +
                  f"\t{other}\t{power:.5f}")
    return counts


# the SRAM cell of a traced instance, from the wrapper that holds it
WRAPPERS = {"u_pulse_buffer.u_sram": "RM_IHPSG13_2P_512x16_c2_bm_bist",
            "u_store.u_memory": "RM_IHPSG13_1P_256x64_c2_bm_bist",
            "u_output_fifo.u_sram": "RM_IHPSG13_2P_512x32_c2_bm_bist"}


def instance_cell(path):
    for tail, cell in WRAPPERS.items():
        if path.endswith(tail):
            return cell
    raise CheckFailure(f"no SRAM cell known for {path}")


def print_energies():
    for cell in sorted(set(WRAPPERS.values())):
        library, energies = clock_energies(cell)
        for port in sorted(energies):
            for state, kind in KINDS.items():
                entry = energies[port][state]
                print(f"{cell} {port} {kind} {entry['pj']:.4f} pJ, {os.path.basename(library)} line {entry['line']}: "
                      f"when \"{entry['when']}\", rise_power {entry['rise_pj']}")


# configured power settings of a configuration or of an include file alone
def configured(path):
    table = tomllib.load(open(path, "rb"))
    power = dict(table.get("power", {}))
    includes = table.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in configured(include).items():
            if key in power:
                raise CheckFailure(f"{path}: power.{key} set twice")
            power[key] = value
    return power


def check_window(trace, power, label):
    failed = []
    lanes = lane_records(trace[0])
    if "from_ns" not in power or "to_ns" not in power:
        return [f"{label}: no power window"]
    start, end = float(power["from_ns"]), float(power["to_ns"])
    for lane, spans in lanes.items():
        if spans[0][0] > start:
            failed.append(f"{label}: lane {lane} starts its records at {spans[0][0]:.3f} ns, after from_ns {start:.3f}")
        if spans[-1][1] < end:
            failed.append(f"{label}: lane {lane} ends its records at {spans[-1][1]:.3f} ns, before to_ns {end:.3f}")
        gap = longest_gap(spans, start, end)
        if gap > GAP_NS:
            failed.append(f"{label}: lane {lane} carries no record for {gap:.3f} ns inside the window")
    period = core_period()
    expected = window_of(lanes, period)
    if (round(start, 3), round(end, 3)) != expected:
        failed.append(f"{label}: window {start:.3f} to {end:.3f} ns, the generator gives {expected[0]:.3f} to {expected[1]:.3f}")
    return failed


def check_settings(trace, power, name, instances_path, partition_report, label):
    if "from_ns" not in power or "to_ns" not in power:
        return [f"{label}: no power window"]
    start, end = float(power["from_ns"]), float(power["to_ns"])
    expected, _ = level_settings(name, trace, instances_path, start, end, partition_report)
    given = power.get("macro_mw", {})
    failed = []
    for cell in sorted(set(expected) | set(given)):
        if cell not in given:
            failed.append(f"{label}: macro_mw.{cell} is missing, the generator gives {expected[cell]:.5f}")
        elif cell not in expected:
            failed.append(f"{label}: macro_mw.{cell} = {given[cell]} is set, and the generator gives none")
        elif round(float(given[cell]), 5) != expected[cell]:
            failed.append(f"{label}: macro_mw.{cell} = {given[cell]} differs from the generator's {expected[cell]:.5f}")
    return failed


# A complete run of the top counts each partition with the power of the partition's own run, and says so in a
# note; that figure must be the partition's windowed one.
def check_partition_note(top_run, partition_run, start, end):
    expected = partition_power(partition_run, start, end)
    if not os.path.isfile(top_run):
        return [f"missing top report {top_run}"]
    notes = json.load(open(top_run)).get("checks", {}).get("power", {}).get("notes", [])
    counted = [re.match(rf"each {PARTITION} counts with the ([0-9.]+) mW of its own run", note) for note in notes]
    counted = [float(match.group(1)) for match in counted if match]
    if not counted:
        return [f"{top_run}: no note says what each {PARTITION} counts with"]
    print(f"the top counts each {PARTITION} with {counted[0]} mW, its windowed run gives {expected:.5f} mW")
    if abs(counted[0] - expected) > 0.005:
        return [f"{top_run}: each {PARTITION} counts {counted[0]} mW, its windowed run gives {expected:.5f} mW"]
    return []


def core_period():
    design = json.load(open("designs/algenib.json"))
    return next(clock for clock in design["clocks"] if clock["port"] == "core_clk")["period_ns"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["measure", "write", "check"])
    parser.add_argument("--design", default="designs/algenib.json")
    parser.add_argument("--out", default="build/power/workload")
    parser.add_argument("--trace", help="run.log of an earlier measure, instead of simulating again")
    parser.add_argument("--level", action="append", default=[],
                        help="NAME[=INSTANCES_TSV]: writes OUT/power_NAME.toml, with macro_mw from that power run")
    parser.add_argument("--config", action="append", default=[],
                        help="NAME:FILE[=INSTANCES_TSV]: a configuration or include file to check for level NAME")
    parser.add_argument("--settings", action="store_true", help="check macro_mw too")
    parser.add_argument("--partition-report", help="report.json of the partition's windowed power run, written as the top's macro_mw")
    parser.add_argument("--top-run", help="report.json of the top's complete run, whose note on each partition is checked")
    parser.add_argument("--partition-run", default="build/signoff/beam_channel/report.json",
                        help="report.json of the partition's complete run, for --top-run")
    args = parser.parse_args()

    def body():
        log = args.trace or simulate(args.design, args.out)
        trace = read_trace(log)
        lanes = lane_records(trace[0])
        first, last = traffic(lanes)
        for lane, spans in lanes.items():
            print(f"lane {lane}: records from {spans[0][0]:.3f} to {spans[-1][1]:.3f} ns, "
                  f"{len(spans) - 1} idle steps, the longest {max([b[0] - a[1] for a, b in zip(spans, spans[1:])] or [0]):.3f} ns")
        start, end = window_of(lanes, core_period())
        print(f"all four lanes carry records from {first:.3f} to {last:.3f} ns; "
              f"window {start:.3f} to {end:.3f} ns, {round((end - start) / core_period())} core_clk cycles")
        if args.command == "measure":
            print_energies()
            print_counts(trace, start, end)
            return []
        if args.command == "write":
            os.makedirs(args.out, exist_ok=True)
            for spec in args.level:
                name, _, instances_path = spec.partition("=")
                macro_mw = {}
                if instances_path:
                    macro_mw, rows = level_settings(name, trace, instances_path, start, end, args.partition_report)
                    for path, cell, own, counted, total, difference in rows:
                        if cell == PARTITION:
                            print(f"{name}: each {PARTITION} counts {difference:.5f} mW, from {args.partition_report}")
                            continue
                        print(f"{name}: {path} {cell} counted {counted:.5f} mW, power report {total:.5f} mW, "
                              f"macro_mw {difference:.5f}")
                target = os.path.join(args.out, f"power_{name}.toml")
                with open(target, "w") as output:
                    output.write(include_text(start, end, macro_mw, instances_path, args.partition_report))
                print(f"wrote {target}")
            return []
        failed = []
        for spec in args.config:
            name, _, rest = spec.partition(":")
            path, _, instances_path = rest.partition("=")
            power = configured(path)
            failed += check_window(trace, power, path)
            if args.settings:
                failed += check_settings(trace, power, name, instances_path, args.partition_report, path)
        if args.top_run:
            failed += check_partition_note(args.top_run, args.partition_run, start, end)
        for line in failed:
            print(f"FAIL {line}")
        return failed

    return verdict(f"power {args.command}", body)


if __name__ == "__main__":
    sys.exit(main())
