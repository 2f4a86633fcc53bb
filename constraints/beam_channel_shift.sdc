set_units -time ns -capacitance pF

# scan clocks, each from its own pad at 50 ns
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name rx_clk -period 50.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 2.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: test_mode high, so clock gates are open and the lane reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan_en high, every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# scan chains
#
# The tester drives scan_in and samples scan_out through the top's test pads, or the previous or next
# partition's ring chain, within 10 ns of each 50 ns clock; an output holds 1.0 ns for the skew between
# partitions.
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival rx_clk]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min -1.0 [get_ports {scan_out[0]}]
set_input_delay {*}$lane_outside -max 10.0 [get_ports {scan_in[1]}]
set_input_delay {*}$lane_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$lane_outside -max 10.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_outside -min -1.0 [get_ports {scan_out[1]}]
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min -1.0 [get_ports {scan_out[2]}]

# functional ports
#
# Their registers shift with the chains, and the top's registers on the far side shift on the same pads'
# clocks, so the functional budgets hold at 50 ns with room to spare. Lane inputs keep their pin-based
# window, one edge at a time, against the lane_clk pin.
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock rx_clk -max 7.72 $lane_inputs
set_input_delay -clock rx_clk -min 2.35 $lane_inputs
set_input_delay -clock rx_clk -clock_fall -max 8.31 -add_delay $lane_inputs
set_input_delay -clock rx_clk -clock_fall -min 1.69 -add_delay $lane_inputs

set link_outputs [get_ports {link_valid link_first link_last link_data[*] link_pending}]
set_output_delay {*}$core_outside -max 5.0 $link_outputs
set_output_delay {*}$core_outside -min -0.25 $link_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports {link_ready core_rst_n}]
set_input_delay {*}$core_outside -min -0.05 [get_ports {link_ready core_rst_n}]

set_input_delay {*}$ring_outside -max 10.0 [get_ports {ring_in_data ring_in_frame ring_rst_n}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data ring_in_frame ring_rst_n}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring_outside -min -1.0 [get_ports {ring_out_data ring_out_frame}]

# lane reset, asynchronous
#
# With the synchronizer bypassed, lane_rst_n reaches the lane registers' reset logic directly; it is bounded
# to a fifth of the scan period. Its input delay has no clock and only gives the bound a start.
set_input_delay 0.0 [get_ports lane_rst_n]
set_max_delay 10.0 -from [get_ports lane_rst_n]
# lane_rst_n has no clock relation, so it has no hold check
set_false_path -hold -from [get_ports lane_rst_n]

# crossings
#
# The three scan clocks come from separate pads and are asynchronous, as in functional mode. Functional
# paths between their registers keep the functional bound of one core_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk and core_clk are asynchronous: no hold check across
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# the bound of the release pointer and flush handshake into rx_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# no hold check from core_clk to the asynchronous rx_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# the bound of ring requests into core_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous: no hold check across
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the bound of read data and acknowledges into ring_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check from core_clk to the asynchronous ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
