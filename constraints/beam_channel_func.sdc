set_units -time ns -capacitance pF

# clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name rx_clk -period 20.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 2.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: test_mode low, so clock gates and the lane reset synchronizer work as in operation
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan_en low, every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads: the top's repeaters and the wire to them
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# lane, both edges, against the lane_clk pin
#
# At the chip pins data and frame change 2.5 to 7.5 ns after each lane clock edge. Clock and data then pass
# the same input pad and matched top wires, so at this partition's pins each edge keeps that window, moved by
# the pad's rise and fall difference. Pad delays to p2c into 0.1 pF, driven by sg13g2_buf_4, are
# rise 0.45 to 0.50 ns and fall 1.07 to 1.13 ns at slow, rise 0.19 to 0.20 ns and fall 0.44 to 0.47 ns at fast,
# taken 5% late for data at setup and for the clock at hold. The falling edge reaches this pin later than the
# ideal half period by the fall-rise difference, so a window launched on one edge is bounded against the
# other edge's pad delay:
#   after a rising edge   max 7.5 + 1.05 x 1.13 - 0.95 x 1.07 = 7.67, min 2.5 + 0.95 x 0.45 - 1.05 x 0.50 = 2.40
#   after a falling edge  max 7.5 + 1.05 x 1.13 - 0.95 x 0.45 = 8.26, min 2.5 + 0.95 x 0.45 - 1.05 x 1.13 = 1.74
# (slow binds all four; fast gives 7.58, 2.47, 7.81 and 2.19). The top's wires of one lane are matched, since pads and
# pins share order and pitch; 0.05 ns is allowed for their difference. These budgets count from the lane_clk
# pin and not from the mean register arrival, because the capture tree's latency is this partition's own
# part of the lane window.
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock rx_clk -max 7.72 $lane_inputs
set_input_delay -clock rx_clk -min 2.35 $lane_inputs
set_input_delay -clock rx_clk -clock_fall -max 8.31 -add_delay $lane_inputs
set_input_delay -clock rx_clk -clock_fall -min 1.69 -add_delay $lane_inputs

# link, core_clk
#
# The link runs in the top's north strip to the link receiver in the top centre, at most 2.0 mm from these
# pins: about 2.0 ns of buffered wire at slow, the receiver's input logic and setup, and 0.35 ns, half the
# core_clk skew target, between this partition's registers and the top's. The top takes 5.0 ns of an output's
# period and delivers link_ready 3.5 ns after the clock (clock to output, the same wire and skew). For hold
# the shortest top wire is 0.1 ns against the same 0.35 ns of skew. An input also waits for the top
# register's clock to output, at least 0.20 ns at fast (sg13g2_sdfrbpq), so its earliest change is
# 0.20 + 0.1 - 0.35 = -0.05 ns. A budget of -0.2 ns left out that clock to output and made hold repair put
# a 0.74 ns delay cell on link_ready, which every setup path from the port then paid.
set core_outside [at_mean_arrival core_clk]
set link_outputs [get_ports {link_valid link_first link_last link_data[*] link_pending}]
set_output_delay {*}$core_outside -max 5.0 $link_outputs
set_output_delay {*}$core_outside -min -0.25 $link_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports link_ready]
set_input_delay {*}$core_outside -min -0.05 [get_ports link_ready]

# core reset, core_clk
#
# core_rst_n leaves the last register of the top's reset pipeline, which stands in the north strip above
# this partition, and reaches every core register here, so it gets the link's input budget.
set_input_delay {*}$core_outside -max 3.5 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min -0.05 [get_ports core_rst_n]

# ring, ring_clk
#
# Each hop is register to register between neighbouring nodes at 100 ns. The chip's ring pins take 40 ns
# each way, and a hop inside the chip gets the same: 40 ns for the sending node and its wire, 40 ns for the
# wire and the receiving node. ring_clk reaches the nodes up to 1.0 ns apart, so an output holds 1.0 ns
# after its clock and an input may arrive as early as its clock.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 40.0 [get_ports {ring_in_data ring_in_frame ring_rst_n}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data ring_in_frame ring_rst_n}]
set_output_delay {*}$ring_outside -max 40.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring_outside -min -1.0 [get_ports {ring_out_data ring_out_frame}]

# scan ports, each on its chain's clock; in this mode they only carry the last flops' outputs
# The outputs take the shift mode's hold budget here too, since the flow repairs hold in this mode only.
set lane_outside [at_mean_arrival rx_clk]
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min -1.0 [get_ports {scan_out[0]}]
set_input_delay {*}$lane_outside -max 2.0 [get_ports {scan_in[1]}]
set_input_delay {*}$lane_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$lane_outside -max 2.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_outside -min -1.0 [get_ports {scan_out[1]}]
set_input_delay {*}$ring_outside -max 2.0 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 2.0 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min -1.0 [get_ports {scan_out[2]}]

# lane reset, asynchronous
#
# lane_rst_n comes raw from its pad and meets only the lane reset synchronizer; it is bounded to half a
# lane clock period. Its input delay has no clock and only gives the bound a start.
set_input_delay 0.0 [get_ports lane_rst_n]
set_max_delay 10.0 -from [get_ports lane_rst_n]
# lane_rst_n has no clock relation, so it has no hold check
set_false_path -hold -from [get_ports lane_rst_n]

# crossings
#
# Slot pointers and drop counts cross between rx_clk and core_clk in Gray code through two-flop
# synchronizers. The bound keeps every bit of a pointer within one core_clk period of the others, well
# inside the 20 ns in which a lane pointer moves once, and there is no hold relation between the clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk and core_clk are asynchronous: no hold check across
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The release pointer and the flush handshake cross back the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# no hold check from core_clk to the asynchronous rx_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Ring requests cross to core_clk as held data qualified by a synchronized toggle, which arrives two core_clk
# periods after the data settled; the bound keeps the data within one period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous: no hold check across
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Read data, the acknowledge toggle and the core reset level cross back to ring_clk the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check from core_clk to the asynchronous ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
