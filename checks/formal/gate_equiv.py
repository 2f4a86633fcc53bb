#!/usr/bin/env python3
import argparse
import os
import re
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODEL = os.path.join(HERE, "clock_gate_model.v")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
MODULE = re.compile(r"\bmodule\s+(\w+)")
INSTANCE = re.compile(r"\b(\w+)\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*\(")
SAMPLE = re.compile(r"^\$auto\$clk2fflogic\.cc:\d+:sample_data\$")
HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


class CheckFailure(Exception):
    pass


def git_text(reference, path):
    result = subprocess.run(["git", "show", f"{reference}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailure(f"git show {reference}:{path}: {result.stderr.strip()}")
    return result.stdout


def patch_files(patch):
    # a unified diff as git diff writes it, each file with its hunks of old and new lines
    try:
        lines = open(patch).read().split("\n")
    except OSError as error:
        raise CheckFailure(f"reference patch: {error}")
    files = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("--- "):
            old_path = line[4:]
            new_path = lines[index][4:] if index < len(lines) and lines[index].startswith("+++ ") else ""
            if not old_path.startswith("a/") or old_path[2:] != new_path[2:]:
                raise CheckFailure(f"{patch}: {old_path} is not changed in place")
            files.append((old_path[2:], []))
            index += 1
            continue
        if line.startswith("\\"):
            raise CheckFailure(f"{patch}: a file without a final newline at line {index}")
        match = HUNK.match(line)
        if not match:
            continue
        if not files:
            raise CheckFailure(f"{patch}: a hunk before any file at line {index}")
        old_count = int(match.group(2) or 1)
        new_count = int(match.group(4) or 1)
        old = []
        new = []
        while len(old) < old_count or len(new) < new_count:
            if index >= len(lines) or lines[index][:1] not in (" ", "-", "+"):
                raise CheckFailure(f"{patch}: hunk at line {index} ends early")
            body = lines[index]
            if body[0] in " -":
                old.append(body[1:])
            if body[0] in " +":
                new.append(body[1:])
            index += 1
        if len(old) != old_count or len(new) != new_count:
            raise CheckFailure(f"{patch}: hunk at line {index} does not match its counts")
        start = int(match.group(1)) - (1 if old_count else 0)
        files[-1][1].append((start, old, new))
    if not files:
        raise CheckFailure(f"{patch}: no changed files")
    return files


def apply_patch(sources, patch, reference):
    # every hunk must find its old lines exactly at its own line, with no offset or fuzz
    for path, hunks in patch_files(patch):
        if path not in sources:
            raise CheckFailure(f"{patch} changes {path}, which {reference} does not hold")
        lines = sources[path].split("\n")
        result = []
        position = 0
        for start, old, new in hunks:
            if start < position or lines[start:start + len(old)] != old:
                raise CheckFailure(f"{patch} does not apply to {path} at {reference}, line {start + 1}")
            result += lines[position:start] + new
            position = start + len(old)
        sources[path] = "\n".join(result + lines[position:])


def reference_sources(reference, replace, patch=None):
    result = subprocess.run(["git", "ls-tree", "--name-only", reference, "rtl/"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise CheckFailure(f"no rtl/ at {reference}")
    sources = {path: git_text(reference, path) for path in result.stdout.split() if path.endswith(".v")}
    if patch:
        apply_patch(sources, patch, reference)
    for path, file in replace.items():
        sources[path] = open(file).read()
    return sources


def current_sources(replace):
    sources = {}
    for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        if name.endswith(".v"):
            sources[f"rtl/{name}"] = open(os.path.join(ROOT, "rtl", name)).read()
    for path, file in replace.items():
        if path not in sources:
            raise CheckFailure(f"--replace names {path}, which rtl/ does not hold")
        sources[path] = open(file).read()
    return sources


def unit_files(sources, unit):
    # the unit and every module that it reaches, with the clock gate left to the proof model
    file_of = {}
    body = {}
    for path, text in sources.items():
        text = re.sub(r"//[^\n]*", "", text)
        body[path] = text
        for name in MODULE.findall(text):
            file_of[name] = path
    if unit not in file_of:
        raise CheckFailure(f"no module {unit}")
    wanted = [unit]
    files = []
    while wanted:
        name = wanted.pop()
        if name not in file_of or file_of[name] in files:
            continue
        files.append(file_of[name])
        wanted += [child for child in INSTANCE.findall(body[file_of[name]]) if child in file_of]
    return [path for path in sorted(files) if path != "rtl/clock_gate.v"]


def unit_ports(text, unit):
    header = re.search(rf"\bmodule\s+{unit}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise CheckFailure(f"no port list of {unit}")
    ports = []
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line)
        if not line.strip():
            continue
        match = PORT.match(line)
        if not match:
            raise CheckFailure(f"unparsed port line of {unit}: {line.strip()}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def unit_parameters(text, unit):
    header = re.search(rf"\bmodule\s+{unit}\s*#\s*\((.*?)\)\s*\(", text, re.S)
    if not header:
        return []
    return re.findall(r"\bparameter\s+(?:\[[^\]]+\]\s*)?(\w+)\s*=\s*([^,\n]+)", header.group(1))


def wrapper(name, unit, ports, parameters, reset_first=False):
    # test_mode is held at 0, so the gates follow their enables; the unit keeps its default parameters,
    # which the wrapper repeats for its port widths
    lines = [f"module {name} ("]
    if parameters:
        lines = [f"module {name} #("]
        lines += [f"  parameter {parameter} = {value.strip()}," for parameter, value in parameters]
        lines[-1] = lines[-1].rstrip(",")
        lines.append(") (")
    outer = [port for port in ports if port[2] != "test_mode"]
    for index, (direction, width, port) in enumerate(outer):
        comma = "," if index < len(outer) - 1 else ""
        lines.append(f"  {direction} wire {width} {port}{comma}")
    lines.append(");")
    lines.append("")
    lines.append(f"  {unit} u_unit (")
    for index, (direction, width, port) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        signal = "1'b0" if port == "test_mode" else port
        lines.append(f"    .{port} ({signal}){comma}")
    lines.append("  );")
    if reset_first:
        # the reset is asserted up to the first rising edge of clk and free after it
        lines += ["",
                  "  reg clock_seen = 1'b0;",
                  "  reg clock_past = 1'b1;",
                  "  wire clock_rise = clk & !clock_past;",
                  "",
                  "  always @($global_clock) begin",
                  "    clock_past <= clk;",
                  "    clock_seen <= clock_seen | clock_rise;",
                  "  end",
                  "",
                  "  always @(*) begin",
                  "    if (!clock_seen && !clock_rise)",
                  "      assume (!rst_n);",
                  "  end"]
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_side(out, side, sources, unit, reset_first=False):
    folder = os.path.join(out, side)
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in unit_files(sources, unit):
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(sources[path])
        files.append(target)
    unit_text = next(sources[path] for path in sources if re.search(rf"\bmodule\s+{unit}\b", sources[path]))
    ports = unit_ports(unit_text, unit)
    top = os.path.join(folder, f"{side}.v")
    with open(top, "w") as handle:
        handle.write(wrapper(side, unit, ports, unit_parameters(unit_text, unit), reset_first))
    files += [MODEL, top]
    return files, {port[2] for port in ports if port[2] != "test_mode"}


def pair_registers(text, matches):
    # Every register of the gated unit starts from its reference register's value: in the first step
    # its sampled output is replaced by the reference's, so the initial states are free but equal.
    # The latches of the gate models and the samples of clocks and inputs keep free initial values;
    # clk2fflogic starts its clock samples with no edge in the first step.
    widths = {}
    for match in re.finditer(r"^\s*wire (?:width (\d+) )?(?:(?:input|output) \d+ )?(\S+)$", text, re.M):
        widths[match.group(2)] = int(match.group(1) or 1)
    holds = set()
    for cell in re.finditer(r"^  cell \$mux \S+\n(.*?)^  end\n", text, re.M | re.S):
        ports = dict(re.findall(r"^\s*connect \\(\w+) (.+)$", cell.group(1), re.M))
        holds.add((ports.get("A", "").strip(), ports.get("Y", "").strip()))
    samples = {"gold": {}, "gate": {}}
    cells = re.finditer(r"^  cell \$ff (\S+)\n(.*?)^  end\n", text, re.M | re.S)
    for cell in cells:
        data = re.search(r"^\s*connect \\D (.+)$", cell.group(2), re.M).group(1).strip()
        output = re.search(r"^\s*connect \\Q (\S+)$", cell.group(2), re.M)
        if not output or not SAMPLE.match(output.group(1)):
            continue
        side = re.match(r"^\\(gold|gate)\.(\S+)( \[[0-9:]+\])?$", data)
        if not side or (output.group(1), data) not in holds:
            continue
        key = side.group(2) + (side.group(3) or "")
        if side.group(1) == "gate":
            for pattern, replacement in matches:
                key = re.sub(rf"^{pattern}$", replacement, key)
        samples[side.group(1)].setdefault(key, []).append(output.group(1))
    paired = []
    unpaired = []
    for key, gate_wires in sorted(samples["gate"].items()):
        gold_wires = samples["gold"].get(key, [])
        if len(gold_wires) != 1 or len(gate_wires) != 1:
            unpaired.append(key)
            continue
        paired.append((key, gold_wires[0], gate_wires[0]))
    unpaired += [key for key in sorted(samples["gold"]) if key not in samples["gate"]]

    wires = ["  wire $formal_first"]
    added = ["  cell $initstate $formal_initstate", "    connect \\Y $formal_first", "  end"]
    for index, (key, gold_wire, gate_wire) in enumerate(paired):
        width = widths[gate_wire]
        if widths[gold_wire] != width:
            unpaired.append(key)
            continue
        raw = f"$formal_raw{index}"
        text = re.sub(rf"^(\s*connect \\Q ){re.escape(gate_wire)}$", lambda match: match.group(1) + raw, text,
                      count=1, flags=re.M)
        wires.append(f"  wire width {width} {raw}")
        added += [f"  cell $mux $formal_first_value{index}",
                  f"    parameter \\WIDTH {width}",
                  f"    connect \\A {raw}",
                  f"    connect \\B {gold_wire}",
                  "    connect \\S $formal_first",
                  f"    connect \\Y {gate_wire}",
                  "  end"]
    module_end = text.rfind("\nend\n")
    text = text[:module_end] + "\n" + "\n".join(added) + text[module_end:]
    module_start = text.index("\n", text.index("module \\miter")) + 1
    text = text[:module_start] + "\n".join(wires) + "\n" + text[module_start:]
    return text, [key for key, gold_wire, gate_wire in paired], unpaired


def run(command, log, limit=None, folder=ROOT):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode


def yosys(script, values, log):
    text = string.Template(open(os.path.join(HERE, script)).read()).substitute(values)
    path = os.path.join(values["OUT"], script)
    with open(path, "w") as handle:
        handle.write(text)
    status = run(["yosys", "-q", "-l", log, "-s", path], log + ".stdout")
    if status != 0:
        errors = [line for line in open(log) if "ERROR" in line]
        raise CheckFailure(f"yosys {script}: {errors[0].strip() if errors else 'exit ' + str(status)}")


def prove(aiger, out, limit):
    # dprove finds the registers that stay equal and proves the miter by induction over them;
    # pdr follows on a miter that dprove leaves undecided
    started = time.time()
    attempts = [("dprove", f"read_aiger {aiger}; fold; strash; dprove -v"),
                ("pdr", f"read_aiger {aiger}; fold; strash; pdr")]
    for engine, commands in attempts:
        remaining = limit - (time.time() - started)
        if remaining <= 1:
            break
        log = os.path.join(out, f"abc_{engine}.log")
        try:
            run(["yosys-abc", "-c", commands], log, remaining, out)
        except subprocess.TimeoutExpired:
            return "undecided", f"{engine} stopped at the time limit", time.time() - started
        text = open(log).read()
        if re.search(r"^Networks are equivalent\.|^Property proved\.", text, re.M):
            return "proved", engine, time.time() - started
        if re.search(r"^Networks are not equivalent\.|^Output \d+ of miter .* was asserted in frame \d+", text, re.M):
            return "failed", f"{engine} found a counterexample", time.time() - started
    return "undecided", "no engine decided", time.time() - started


def check_unit(unit, arguments, replace, reference_replace):
    out = os.path.abspath(os.path.join(arguments.out, unit))
    os.makedirs(out, exist_ok=True)
    reset_first = unit in arguments.reset_first
    gold_files, gold_ports = write_side(out, "gold", reference_sources(arguments.reference, reference_replace,
                                                                    arguments.reference_patch), unit,
                                        reset_first)
    gate_files, gate_ports = write_side(out, "gate", current_sources(replace), unit)
    if gold_ports != gate_ports:
        raise CheckFailure(f"ports differ besides test_mode: {sorted(gold_ports ^ gate_ports)}")
    sram_libs = " ".join(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                                      "lib", f"{macro}_typ_1p20V_25C.lib") for macro in arguments.macros)
    values = {"OUT": out, "SRAM_LIBS": sram_libs, "REFERENCE_FILES": " ".join(gold_files),
              "GATED_FILES": " ".join(gate_files)}
    yosys("gate_equiv.ys", values, os.path.join(out, "miter.log"))
    text = open(os.path.join(out, "miter.il")).read()
    paired = []
    unpaired = []
    values["INITIAL_STATE"] = ""
    if unit in arguments.zero_init:
        values["INITIAL_STATE"] = "setundef -zero -init"
    else:
        matches = [item.split("=", 1) for item in arguments.match]
        text, paired, unpaired = pair_registers(text, matches)
    with open(os.path.join(out, "miter_paired.il"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "registers.txt"), "w") as handle:
        handle.writelines(f"paired {key}\n" for key in paired)
        handle.writelines(f"free {key}\n" for key in unpaired)
    yosys("gate_equiv_aiger.ys", values, os.path.join(out, "aiger.log"))
    verdict, detail, seconds = prove(os.path.join(out, "miter.aig"), out, arguments.time)
    initial = "zero" if unit in arguments.zero_init else f"equal, {len(paired)} registers paired, {len(unpaired)} free"
    if reset_first:
        initial += ", reset at the first clock edge"
    return verdict, detail, seconds, initial


def main():
    parser = argparse.ArgumentParser(description="sequential equivalence of gated units against their reference RTL")
    parser.add_argument("units", nargs="+")
    parser.add_argument("--reference", default="c8c70a3", help="commit of the reference RTL")
    parser.add_argument("--out", default="build/gate_equiv")
    parser.add_argument("--time", type=float, default=600.0, help="seconds for each unit's proof")
    parser.add_argument("--replace", action="append", default=[], help="rtl/UNIT.v=FILE, checked in its place")
    parser.add_argument("--reference-patch", help="unified diff of rtl/ applied to the reference, which must apply "
                                                     "exactly")
    parser.add_argument("--reference-replace", action="append", default=[],
                        help="rtl/UNIT.v=FILE, taken as the reference in its place")
    parser.add_argument("--zero-init", action="append", default=[],
                        help="units whose registers all start at 0 on both sides, in place of equal free values")
    parser.add_argument("--reset-first", action="append", default=[],
                        help="units whose rst_n is asserted up to the first rising edge of clk")
    parser.add_argument("--match", action="append", default=[],
                        help="PATTERN=REPLACEMENT: a register of the gated unit whose name matches PATTERN starts from "
                             "the reference register named REPLACEMENT")
    parser.add_argument("--macros", nargs="*", default=["RM_IHPSG13_1P_256x64_c2_bm_bist",
                                                         "RM_IHPSG13_2P_512x16_c2_bm_bist",
                                                         "RM_IHPSG13_2P_512x32_c2_bm_bist"])
    arguments = parser.parse_args()
    replace = dict(item.split("=", 1) for item in arguments.replace)
    reference_replace = dict(item.split("=", 1) for item in arguments.reference_replace)

    results = []
    for unit in arguments.units:
        try:
            verdict, detail, seconds, initial = check_unit(unit, arguments, replace, reference_replace)
            line = f"{unit}: {verdict} ({detail}, {seconds:.1f} s, initial state {initial})"
        except (CheckFailure, subprocess.TimeoutExpired) as error:
            verdict = "error"
            line = f"{unit}: error ({error})"
        results.append((unit, verdict))
        print(line, flush=True)

    failed = [unit for unit, verdict in results if verdict != "proved"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    for unit in failed:
        print(f"FAIL {unit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
