include = ["signoff/algenib.limits.toml", "signoff/power_algenib.toml"]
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
# the partition's complete run: the levels check reads it, and power counts each partition with its windowed figure
report = "build/signoff/beam_channel/report.json"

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
# load within one period of their chain's clock. The core_clk chains' scan_out
# pins get two periods by a multicycle path in the SDC, since their clock tree
# and output pad alone take more than one; its proof stands beside it.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# While shifting at 50 ns the tester drives scan_in and the resets 10 ns after
# the clock and samples scan_out 10 ns before the next one.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# The resets change no sooner than 10 ns after the clock either.
[[timing.port]]
name = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [10.0, 10.0]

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

# The ring's func budget of 40 ns counts on its 100 ns period; shifting at 50 ns, the ring ports take the
# tester's 10 ns, as the scan ports do.
[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# In shift mode out_clk forwards core_clk through the divider's bypass.
[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# the output pads drive the board's 10 pF, past their Liberty limits and within their tables
[[timing.macro_pin]]
name = ["u_pad_out_*.u_cell/pad", "u_pad_scan_out*.u_cell/pad", "u_pad_ring_out_*.u_cell/pad"]
reason = "the board's 10 pF load that the specification gives lies past the output pads' Liberty limits of 2.1 to 2.6 pF and 1.2 ns, and within their delay tables"

# scan chains are stitched after global placement; the netlists are compared with shifting off
[[inserted]]
hold = { scan_en = 0, "u_channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops before placement and stitches the chains by location after it, joining the top's ring chain to the partitions' scan inputs, which a partition reads only while shifting (its own run compares it with scan_en = 0)"

# clock-domain crossings, as the interface specification's section on clocks and crossings gives them
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset_gen.u_core_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pad, synchronized once in the top"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset_gen.u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the ring reset pad, synchronized once in the top"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
to = ["u_channel*.lane_rst_n"]
modes = ["func"]
reason = "the raw lane reset goes to every channel, which synchronizes it to its own rx_clk; the partition's run checks that synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.ack_toggle", "u_ring_head.core_ack", "u_ring_head.core_hold", "u_ring_head.request_toggle", "u_ring_head.ring_ack", "u_ring_head.ring_hold"]
reason = "request and acknowledge toggles and held reset levels of the ring head, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.held_write", "u_ring_head.held_wdata", "u_ring_head.held_addr"]
to = ["u_ring_head.request_write", "u_ring_head.request_wdata", "u_ring_head.request_addr"]
reason = "a request word held in the ring domain, taken by the core side once the synchronized request toggle changes"

[[crossing]]
scheme = "other"
from = ["u_ring_head.read_data"]
to = ["u_ring_head.read_shift"]
reason = "read data, held by the core side from its acknowledge until the next request; the ring side loads it at a fixed place in every reply frame and marks it valid only once the synchronized acknowledge toggle shows the request done (bench runs ringload and reset_ring check the values read)"

# Core power in the power window, without the pads' drive of the board's 10 pF: at most 85% of release 1.2's
# 138.155 mW, counted the same way (runs/power_baseline_1).
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 117.43
