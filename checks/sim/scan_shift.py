#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, NetlistError, PLAIN_FLOP
from simtools import (HERE, CheckFailure, kit_file, macros_in, run, sram_models, verdict, verilate, verilator_cells,
                      verilator_pads, write_netlist)

SPARE = re.compile(r"^spare_\d+_")

CHECK = "scan-shift"
DRIVES = (10, 30)

# chain, name, scope of its flops (None: any), clock port
LEVELS = {
    "beam_channel": {
        "chains": [
            (0, "core", (), "core_clk"),
            (1, "lane", (), "lane_clk"),
            (2, "ring", (), "ring_clk"),
        ],
        "groups": [[0], [1], [2]],
        "ring_order": None,
    },
    "algenib": {
        "chains": [(k, f"core u_channel{k}", (f"u_channel{k}",), "core_clk") for k in range(4)]
        + [(4 + k, f"lane u_channel{k}", (f"u_channel{k}",), f"lane{k}_clk") for k in range(4)]
        + [(8, "core top", (), "core_clk"), (9, "ring", None, "ring_clk")],
        "groups": [[0, 1, 2, 3, 8], [4], [5], [6], [7], [9]],
        "ring_order": [(), ("u_channel0",), ("u_channel1",), ("u_channel2",), ("u_channel3",)],
    },
}


def flop_name(flop):
    path, name, _ = flop
    return "/".join(path + (name,))


def structure(design, spec):
    problems = {}
    general = []
    clocks = {}
    plain = []
    spares = 0
    for flop in design.flops():
        path, name, cell = flop
        # spare flops are plain flops for metal-only changes, left out of the chains by design
        if PLAIN_FLOP.match(cell) and SPARE.match(name):
            spares += 1
            continue
        if PLAIN_FLOP.match(cell):
            plain.append(flop)
            continue
        clocks[flop] = design.clock_root(path, design.connection(path, name, "CLK"))
    if plain:
        general.append(f"{len(plain)} flops without scan, e.g. {flop_name(plain[0])}")
    if spares:
        print(f"spare flops left out of the chains: {spares}")

    expected = {}
    claimed = set()
    for chain, _, scope, clock in spec["chains"]:
        members = [flop for flop, (root, _) in clocks.items() if root == clock and (scope is None or flop[0] == scope)]
        expected[chain] = members
        claimed |= set(members)
    unclaimed = [flop for flop in clocks if flop not in claimed]
    if unclaimed:
        general.append(f"{len(unclaimed)} scan flops belong to no planned chain, e.g. {flop_name(unclaimed[0])} "
                       f"on {clocks[unclaimed[0]][0]}")

    traced = {}
    on_chain = set()
    for chain, _, scope, clock in spec["chains"]:
        problems[chain] = []
        try:
            source, flops, inverted = design.trace_chain(f"scan_out[{chain}]")
        except NetlistError as error:
            problems[chain].append(f"scan path from scan_out[{chain}]: {error}")
            continue
        traced[chain] = (flops, inverted)
        on_chain |= set(flops)
        if source != f"scan_in[{chain}]":
            problems[chain].append(f"scan_out[{chain}] is fed from {source}, not scan_in[{chain}]")
        missing = set(expected[chain]) - set(flops)
        extra = [flop for flop in flops if flop not in set(expected[chain])]
        if missing:
            problems[chain].append(f"{len(missing)} of its {len(expected[chain])} flops are not on its scan path, "
                                   f"e.g. {flop_name(sorted(missing)[0])}")
        if extra:
            problems[chain].append(f"{len(extra)} flops of other clocks or levels on its path, e.g. {flop_name(extra[0])}")
        if len(set(flops)) != len(flops):
            problems[chain].append("a flop appears twice on its path")
        edges = "".join("F" if clocks.get(flop, (None, False))[1] else "R" for flop in flops)
        if "RF" in edges:
            problems[chain].append(f"falling-edge flop after a rising-edge one at position {edges.index('RF') + 1}")
        if spec["ring_order"] and scope is None:
            order = []
            for flop in flops:
                if not order or order[-1] != flop[0]:
                    order.append(flop[0])
            if order != spec["ring_order"]:
                problems[chain].append("ring chain does not pass the top and then u_channel0 to u_channel3 in order")
    off = [flop for flop in clocks if flop not in on_chain]
    if off and traced:
        general.append(f"{len(off)} scan flops are on no scan path, e.g. {flop_name(off[0])}")
    return expected, clocks, traced, problems, general


def depth(bits_in, bits_out, overlap):
    flipped = bits_out.translate(str.maketrans("01", "10"))
    for shift in range(0, len(bits_in) - overlap + 1):
        length = len(bits_in) - shift
        if bits_out[shift:] == bits_in[:length]:
            return shift, False
        if flipped[shift:] == bits_in[:length]:
            return shift, True
    return None, None


def differences(bits_in, bits_out, shift):
    length = len(bits_in) - shift
    if length <= 0:
        return "no bit came out"
    wrong = [i for i in range(length) if bits_out[shift + i] != bits_in[i]]
    return f"at depth {shift}, {len(wrong)} of {length} bits differ, first at bit {wrong[0]}" if wrong else "matches"


def parse_streams(log):
    streams = {}
    done = False
    for line in open(log):
        match = re.match(r"SHIFT drive=(\d+) chain=(\d+) (in|out)=([01xz]*)$", line.strip())
        if match:
            streams[(int(match.group(1)), int(match.group(2)), match.group(3))] = match.group(4)
        elif line.startswith("SHIFT ERROR"):
            raise CheckFailure(f"testbench: {line.strip()}")
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done:
        raise CheckFailure(f"simulation did not finish, see {log}")
    return streams


def check_level(level, netlists, out_dir, seed):
    spec = LEVELS[level]
    os.makedirs(out_dir, exist_ok=True)
    macros = macros_in(netlists)
    models = [kit_file("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              kit_file("sg13g2_io", "verilog", "sg13g2_io.v")] + sram_models(macros)
    try:
        design = Design(netlists, models, level)
        expected, clocks, traced, problems, general = structure(design, spec)
    except NetlistError as error:
        raise CheckFailure(f"{level} netlist: {error}")

    cells = verilator_cells(os.path.join(out_dir, "cells"))
    pads = verilator_pads(os.path.join(out_dir, "cells"))
    bench = os.path.join(HERE, f"scan_shift_{level}_tb.sv")
    files = [bench, *netlists, kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v"), cells,
             pads, *sram_models(macros)]
    start = time.time()
    binary, built = verilate(f"scan_shift_{level}_tb", files, os.path.join(out_dir, "obj"),
                             os.path.join(out_dir, "verilator.log"), 3600)
    build_seconds = time.time() - start

    counts = {}
    plusargs = [f"+seed={seed}"]
    for group, chains in enumerate(spec["groups"]):
        longest = max(len(expected[chain]) for chain in chains)
        counts[group] = longest + max(256, longest // 8)
        plusargs.append(f"+cycles{group}={counts[group]}")
    log = os.path.join(out_dir, "shift.log")
    start = time.time()
    run([binary, *plusargs], log, 1800)
    sim_seconds = time.time() - start
    streams = parse_streams(log)
    print(f"{level}: verilator {'build' if built else 'reused'} {build_seconds:.0f} s, shift simulation {sim_seconds:.0f} s")

    failed = []
    for reason in general:
        print(f"  {level}: {reason}")
    for chain, name, _, clock in spec["chains"]:
        flops = len(expected[chain])
        falling = sum(1 for flop in expected[chain] if clocks[flop][1])
        inverted = traced[chain][1] if chain in traced else False
        reasons = list(problems[chain])
        depths = []
        group = next(g for g, chains in enumerate(spec["groups"]) if chain in chains)
        for drive in DRIVES:
            # launched 10 ns after the rising edge, a leading falling-edge flop takes its bit in the same cycle
            want = flops - (1 if falling and drive < 25 else 0)
            bits_in = streams.get((drive, chain, "in"))
            bits_out = streams.get((drive, chain, "out"))
            if bits_in is None or bits_out is None or len(bits_in) != counts[group] or len(bits_out) != counts[group]:
                reasons.append(f"no complete streams for launch at {drive} ns")
                continue
            found, flipped = depth(bits_in, bits_out, min(64, len(bits_in)))
            if found is None:
                reasons.append(f"launch at {drive} ns: the pattern never came out whole ("
                               f"{differences(bits_in, bits_out, want)})")
                continue
            depths.append(f"{found} at {drive} ns")
            if found != want:
                reasons.append(f"launch at {drive} ns: depth {found}, expected {want}")
            if flipped != inverted:
                reasons.append(f"launch at {drive} ns: pattern came out {'inverted' if flipped else 'true'}, "
                               f"the scan path is {'inverting' if inverted else 'not inverting'}")
        summary = (f"{flops} flops ({falling} on the falling edge), {clock}, "
                   f"depth {', '.join(depths) if depths else 'not measured'}")
        label = f"{level} chain {chain} {name}"
        if reasons:
            print(f"  {label}: FAIL, {summary}: {'; '.join(reasons)}")
            failed.append(f"{label}: {reasons[0]}")
        else:
            print(f"  {label}: ok, {summary}{', inverted' if inverted else ''}")
    return failed + [f"{level}: {reason}" for reason in general]


# the netlist given for a level, or else one written from its database
def level_netlist(level, netlist, database, out_dir):
    if netlist is None:
        netlist = os.path.join(out_dir, f"{level}.v")
        write_netlist(database, netlist, os.path.join(out_dir, f"write_{level}.log"))
    elif not os.path.isfile(netlist):
        raise CheckFailure(f"missing netlist {netlist}")
    return netlist


def check_levels(args):
    levels = args.levels.split(",")
    unknown = [level for level in levels if level not in LEVELS]
    if unknown:
        raise CheckFailure(f"unknown level {unknown[0]}")
    os.makedirs(args.out, exist_ok=True)
    partition = level_netlist("beam_channel", args.partition_netlist, args.partition_db, args.out)
    failed = []
    for level in levels:
        netlists = [partition]
        if level == "algenib":
            netlists = [level_netlist("algenib", args.top_netlist, args.top_db, args.out), partition]
        failed += check_level(level, netlists, os.path.join(args.out, level), args.seed)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="beam_channel,algenib")
    parser.add_argument("--partition-db", default=os.environ.get("SCAN_PARTITION_DB", "build/beam_channel/6_place.odb"))
    parser.add_argument("--top-db", default=os.environ.get("SCAN_TOP_DB", "build/algenib/3_place.odb"))
    parser.add_argument("--partition-netlist", default=os.environ.get("SCAN_PARTITION_NETLIST"))
    parser.add_argument("--top-netlist", default=os.environ.get("SCAN_TOP_NETLIST"))
    parser.add_argument("--out", default="build/checks_sim/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    return verdict(CHECK, check_levels, args)


if __name__ == "__main__":
    sys.exit(main())
