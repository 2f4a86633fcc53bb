#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "sim"))

from simtools import JOBS, CheckFailure, kit_file, run, sram_models, verilator_cells, verilator_pads

TESTS = {
    "link-rule": {"bench": "link_rule_tb", "design": "designs/beam_channel.json", "verdict": "LINK RULE",
                  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]},
    "merge-hold": {"bench": "merge_hold_tb", "design": "designs/algenib.json", "verdict": "MERGE HOLD",
                   "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist",
                              "RM_IHPSG13_1P_256x64_c2_bm_bist"]},
    "merge-room": {"bench": "merge_room_tb", "design": "designs/algenib.json", "verdict": "MERGE ROOM",
                   "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist",
                              "RM_IHPSG13_1P_256x64_c2_bm_bist"]},
}


def design_files(design, rtl_dir):
    files = []
    for path in json.load(open(design))["files"]:
        if not path.startswith("rtl/"):
            raise CheckFailure(f"{design} lists {path} outside rtl/")
        copy = os.path.join(rtl_dir, path[len("rtl/"):])
        if not os.path.isfile(copy):
            raise CheckFailure(f"missing RTL file {copy}")
        files.append(copy)
    return files


def build(test, rtl_dir, out_dir, parameters):
    spec = TESTS[test]
    cells_dir = os.path.join(out_dir, "cells")
    files = [os.path.join(HERE, spec["bench"] + ".sv"), *design_files(spec["design"], rtl_dir),
             kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v"), verilator_cells(cells_dir),
             *sram_models(spec["macros"])]
    if spec["design"] == "designs/algenib.json":
        files += [verilator_pads(cells_dir)]
    obj_dir = os.path.join(out_dir, "obj")
    if os.path.isdir(obj_dir):
        shutil.rmtree(obj_dir)
    os.makedirs(obj_dir)
    if shutil.which("verilator") is None:
        raise CheckFailure("verilator not found")
    options = ["--binary", "--timing", "-j", JOBS, "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "+define+FUNCTIONAL", "-CFLAGS", "-O1", f"-I{HERE}", "--top-module", spec["bench"], "-Mdir", obj_dir,
               "-o", "sim", *[f"-G{name}={value}" for name, value in parameters.items()]]
    run(["verilator", *options, *files], os.path.join(out_dir, "verilator.log"), 900)
    binary = os.path.join(obj_dir, "sim")
    if not os.path.isfile(binary):
        raise CheckFailure(f"verilator built no binary, see {out_dir}/verilator.log")
    return binary


def simulate(binary, out_dir):
    log = os.path.join(out_dir, "sim.log")
    run([binary, "+seed=1"], log, 600)
    return [line.rstrip() for line in open(log)]


def main():
    parser = argparse.ArgumentParser(description="own bench of the link rule, the merge hold and the merge room")
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files")
    parser.add_argument("--out", default=None)
    parser.add_argument("--mac-lanes", default="4", help="comma-separated MAC_LANES values of the partition")
    args = parser.parse_args()

    spec = TESTS[args.test]
    out = args.out or os.path.join("build", "bench", args.test)
    variants = [{}]
    if args.test == "link-rule":
        variants = [{"MAC_LANES": int(value)} for value in args.mac_lanes.split(",")]

    failed = []
    for parameters in variants:
        label = args.test + "".join(f" {name} {value}" for name, value in parameters.items())
        out_dir = os.path.join(out, "_".join(f"{name.lower()}{value}" for name, value in parameters.items()) or "run")
        os.makedirs(out_dir, exist_ok=True)
        try:
            start = time.time()
            binary = build(args.test, args.rtl, out_dir, parameters)
            built = time.time() - start
            start = time.time()
            lines = simulate(binary, out_dir)
            ran = time.time() - start
        except CheckFailure as error:
            print(f"FAIL {label}: cannot run: {error}")
            return 2
        print(f"{label}: verilator {built:.0f} s, simulation {ran:.0f} s, rtl {args.rtl}")
        for line in lines:
            if line.startswith("error:") or line.startswith("MAC_LANES") or line.startswith("event") \
                    or line.startswith(spec["verdict"]):
                print(f"  {line}")
        verdicts = [line for line in lines if line.startswith(spec["verdict"] + " ")]
        if not verdicts:
            print(f"FAIL {label}: the simulation gave no verdict, see {out_dir}/sim.log")
            return 2
        if verdicts[-1] != spec["verdict"] + " PASS" or any(line.startswith("error:") for line in lines):
            failed.append(label)

    if failed:
        print(f"FAIL {', '.join(failed)}")
        return 1
    print(f"PASS {args.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
