include = ["signoff/beam_channel.limits.toml", "signoff/power_beam_channel.toml"]
design = "designs/beam_channel.json"

# a trial on a copy of the layout: -D build=FOLDER
[vars]
build = "build/beam_channel"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after global placement; the netlists are compared with shifting off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops before placement and stitches the chains by location after it"

# clock-domain crossings, as the interface specification's section on clocks and crossings gives them
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.u_sync.stage1"]
modes = ["func"]
reason = "the lane reset enters raw and is synchronized to rx_clk in the channel"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_receiver.commit_gray", "u_lane_receiver.crc_drop_gray", "u_lane_receiver.full_drop_gray", "u_slot_crossing.release_gray"]
reason = "Gray-coded slot pointers and drop counts, one bit changing at a time, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_receiver.lane_ack", "u_lane_receiver.lane_hold", "u_slot_crossing.core_ack", "u_slot_crossing.core_hold", "u_ring_node.core_ack", "u_ring_node.core_hold", "u_ring_node.ring_ack", "u_ring_node.ring_hold"]
reason = "held reset requests and their acknowledgements, levels that stay until the far side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle"]
reason = "request and acknowledge toggles of the ring node's register access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_wdata", "u_ring_node.held_addr"]
to = ["u_ring_node.request_write", "u_ring_node.request_wdata", "u_ring_node.request_addr"]
reason = "a request word held in the ring domain, taken by the core side once the synchronized request toggle changes"

[[crossing]]
scheme = "other"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.read_shift"]
reason = "read data, held by the core side from its acknowledge until the next request; the ring side loads it at a fixed place in every reply frame and marks it valid only once the synchronized acknowledge toggle shows the request done (bench runs ringload and reset_ring check the values read)"

# partition port budgets, derived from the top-level paths in constraints/beam_channel_func.sdc
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["lane_data*", "lane_frame"]
input_ns = [2.35, 7.72]
both_edges = true
against = "pin"

[[timing.port]]
name = ["link_valid", "link_first", "link_last", "link_data*", "link_pending"]
output_ns = [-0.25, 5.0]

[[timing.port]]
name = ["link_ready", "core_rst_n"]
input_ns = [-0.05, 3.5]

[[timing.port]]
name = ["ring_in_data", "ring_in_frame", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [-1.0, 40.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_in_data", "ring_in_frame", "ring_rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame", "scan_out*"]
modes = ["shift"]
output_ns = [-1.0, 10.0]

# the bench runs the whole chip, so its pads and the output FIFO need their views here too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The partition carries its share of the chip's power goal: 85% of its 28.515 mW in release 1.2's window
# (runs/power_baseline_1), since four partitions are 83% of that core power and the analysis finds their
# held banks worth more than the share (runs/power_1).
[[goal]]
figure = "power_mw"
max = 24.24
