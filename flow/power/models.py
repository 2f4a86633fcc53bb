import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "sim"))
from simtools import kit_file, sram_models, verilator_cells, verilator_pads

out = sys.argv[1]
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
print(" ".join(sram_models(macros) + [kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v"), verilator_cells(out), verilator_pads(out)]))
