#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, NetlistError
from simtools import CheckFailure, kit_file, macros_in, sram_models


def written(module, net):
    if re.fullmatch(r"[A-Za-z_]\w*", net):
        return net
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return net
    return f"\\{net} "


def main():
    if len(sys.argv) != 6:
        print("usage: break_chain.py NETLIST TOP CHAIN POSITION BROKEN_NETLIST")
        return 1
    source, top, chain, position, broken = sys.argv[1:]
    chain = int(chain)
    position = int(position)
    try:
        models = [kit_file("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"), *sram_models(macros_in([source]))]
        design = Design([source], models, top)
        _, flops, _ = design.trace_chain(f"scan_out[{chain}]")
    except (NetlistError, CheckFailure) as error:
        print(f"cannot trace chain {chain} of {source}: {error}")
        return 1
    if not 0 < position < len(flops) - 1:
        print(f"chain {chain} has {len(flops)} flops, position {position} is not inside it")
        return 1

    skipped = flops[position]
    follower = flops[position + 1]
    if skipped[0] or follower[0]:
        print("only flops of the top module can be bypassed")
        return 1
    bypass = design.connection((), skipped[1], "SCD")
    module = design.modules[top]

    text = open(source).read()
    name = follower[1]
    pattern = re.escape(written(module, name).rstrip()) + r"\s*\("
    start = re.search(r"\b\w+\s+" + pattern, text)
    if start is None:
        print(f"instance {name} not found in {source}")
        return 1
    end = text.index(";", start.start())
    statement = text[start.start():end]
    replacement = f".SCD({written(module, bypass)})"
    changed, count = re.subn(r"\.SCD\((.*?)\)", lambda _: replacement, statement, count=1, flags=re.S)
    if count != 1:
        print(f"instance {name} has no SCD pin")
        return 1
    with open(broken, "w") as output:
        output.write(text[:start.start()] + changed + text[end:])
    print(f"{broken}: chain {chain} bypasses flop {position + 1} of {len(flops)} ({skipped[1]}): "
          f"{name} takes its scan input from {bypass}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
