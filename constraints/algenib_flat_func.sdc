# Read after algenib_func.sdc when both levels are linked flat. The chip's
# constraints see each partition as a cell and cannot carry these bounds.

# lane crossings
# Slot pointers and the flush handshake cross between each lane clock and
# core_clk in Gray code through two-flop synchronizers; the partition
# bounds each crossing to 8.0 ns with no hold relation.
foreach lane {0 1 2 3} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# lane reset
# The top bounds the raw lane_rst_n to the partition pins (10 ns) and
# each partition from its pin to its synchronizer (10 ns). A bound on a
# partition pin is no endpoint once flat, so the sum holds from the pad.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports lane_rst_n]
# the raw lane reset has no clock, so no hold check
set_false_path -hold -from [get_ports lane_rst_n]
