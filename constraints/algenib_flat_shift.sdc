# Read after algenib_shift.sdc when both levels are linked flat. The chip's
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
