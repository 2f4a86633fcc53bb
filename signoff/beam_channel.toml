include = "signoff/beam_channel.limits.toml"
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
input_ns = [-0.2, 3.5]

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
