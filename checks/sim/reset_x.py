#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from simtools import HERE, CheckFailure, kit_file, macros_in, run, sram_models, tie_delayed_pins, verdict, write_models

CHECK = "reset-x"


def icarus_cells(out_dir):
    # Icarus rejects the kit's edge-sensitive ifnone paths, so the specify blocks go (their delays
    # are all zero) and each timing check's delayed pin is tied to its pin. Flop outputs get 10 ps,
    # because the kit's flops are primitives that change in the same step as their clock, and a
    # flop behind a clock buffer would otherwise take its neighbour's new value.
    source = kit_file("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    text = open(source).read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = tie_delayed_pins(text, source)

    def delay_outputs(match):
        body = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(0.01) (\1,", match.group(0))
        return body

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule\b",
                  lambda match: delay_outputs(match) if "ihp_dff" in match.group(0) else match.group(0),
                  text, flags=re.S)
    return write_models(text, out_dir, "sg13g2_stdcell_icarus.v")


def rtl_files(replacements):
    try:
        result = subprocess.run(["tclsh", "flow/rtl_files.tcl", "algenib"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckFailure(f"rtl file list: {error}")
    if result.returncode != 0 or not result.stdout.split():
        raise CheckFailure(f"rtl file list failed: {result.stderr.strip()}")
    files = result.stdout.split()
    for original, copy in replacements.items():
        if original not in files:
            raise CheckFailure(f"{original} is not in the RTL file list")
        if not os.path.isfile(copy):
            raise CheckFailure(f"missing replacement {copy}")
        files[files.index(original)] = copy
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckFailure(f"missing RTL file {missing[0]}")
    return files


def simulate(name, design_files, out_dir, macros):
    os.makedirs(out_dir, exist_ok=True)
    cells = icarus_cells(os.path.join(out_dir, "cells"))
    # a routed netlist also holds the bond pads, which are metal alone
    pads = write_models("module bondpad_70x70 (inout pad);\nendmodule\n", os.path.join(out_dir, "cells"), "bondpad.v")
    files = [os.path.join(HERE, "reset_x_tb.sv"), *design_files, cells, pads,
             kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             kit_file("sg13g2_io", "verilog", "sg13g2_io.v"), *sram_models(macros)]
    image = os.path.join(out_dir, "sim.vvp")
    if os.path.exists(image):
        os.remove(image)
    start = time.time()
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image, *files],
        os.path.join(out_dir, "iverilog.log"), 600)
    compile_seconds = time.time() - start
    log = os.path.join(out_dir, "sim.log")
    start = time.time()
    run(["vvp", "-n", image], log, 300)
    sim_seconds = time.time() - start

    lines = [line.rstrip() for line in open(log) if line.startswith("RESETX")]
    verdict = [line for line in lines if line in ("RESETX PASS",) or line.startswith("RESETX FAIL")]
    print(f"{name}: iverilog {compile_seconds:.0f} s, simulation {sim_seconds:.0f} s")
    for line in lines:
        if line not in verdict:
            print(f"  {name} {line[len('RESETX '):]}")
    if not verdict:
        raise CheckFailure(f"{name}: the simulation gave no verdict, see {log}")
    failures = [line[len("RESETX "):] for line in lines if re.match(r"RESETX [\w\[\]]+: FAIL", line)]
    if verdict[-1] != "RESETX PASS" and not failures:
        failures = [f"{verdict[-1]} (see {log})"]
    if verdict[-1] == "RESETX PASS" and failures:
        failures.append("the testbench passed with failed items")
    return [f"{name} {failure}" for failure in failures]


def simulate_runs(args):
    replacements = {}
    for item in args.replace:
        if "=" not in item:
            raise CheckFailure(f"--replace wants RTL_FILE=COPY, not {item}")
        original, copy = item.split("=", 1)
        replacements[original] = copy
    failed = []
    for name in args.runs.split(","):
        if name == "rtl":
            files = rtl_files(replacements)
        elif name == "netlist":
            files = [args.top_netlist, args.partition_netlist]
            for path in files:
                if not os.path.isfile(path):
                    raise CheckFailure(f"missing netlist {path}")
        else:
            raise CheckFailure(f"unknown run {name}")
        failed += simulate(name, files, os.path.join(args.out, name), macros_in(files))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="rtl,netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL_FILE=COPY")
    parser.add_argument("--top-netlist", default=os.environ.get("RESET_X_TOP_NETLIST", "build/algenib/1_synth.v"))
    parser.add_argument("--partition-netlist",
                        default=os.environ.get("RESET_X_PARTITION_NETLIST", "build/beam_channel/1_synth.v"))
    parser.add_argument("--out", default="build/checks_sim/reset_x")
    args = parser.parse_args()
    return verdict(CHECK, simulate_runs, args)


if __name__ == "__main__":
    sys.exit(main())
