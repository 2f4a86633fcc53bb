kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 2.0]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 2.0]

[[timing.port]]
name = ["lane*_data*", "lane*_frame"]
modes = ["func"]
input_ns = [2.5, 7.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [-4.0, 4.0]
against = "pin"

[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_cycles_per_record"
max = 144

[[goal]]
figure = "die_area_um2"
min = 10954828
max = 10954829
