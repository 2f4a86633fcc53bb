include = "signoff/algenib.limits.toml"
design = "designs/algenib.json"

[files]
synth = "build/algenib/1_synth.v"
odb = "build/algenib/final.odb"
gds = "build/algenib/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/algenib_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/algenib_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "beam_channel"
lef = "build/algenib/views/beam_channel.lef"
gds = "build/beam_channel/final.gds"
lib = { slow = "build/algenib/views/beam_channel_slow.lib", typical = "build/algenib/views/beam_channel_typ.lib", fast = "build/algenib/views/beam_channel_fast.lib" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets beyond the specification's. In func mode a tester neither drives
# scan_in nor samples scan_out, so those ports only need the pad and its board
# load within one period of their chain's clock, or two for the core_clk chains,
# whose clock tree and output pad alone take more than one.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, -8.695]

# While shifting at 50 ns the tester drives scan_in and the resets 10 ns after
# the clock and samples scan_out 10 ns before the next one.
[[timing.port]]
name = ["scan_in*", "core_rst_n", "lane_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The functional pins keep their func budgets while shifting.
[[timing.port]]
name = ["lane*_data*", "lane*_frame"]
modes = ["shift"]
input_ns = [2.5, 7.5]
both_edges = true

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["shift"]
output_ns = [-4.0, 4.0]

[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["shift"]
output_ns = [0.0, 40.0]

# In shift mode out_clk forwards core_clk through the divider's bypass.
[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]
