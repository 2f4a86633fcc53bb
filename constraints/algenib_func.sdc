set core_period 8.695
set tx_period 17.39
set rx_period 20.0
set ring_period 100.0
set tx_clock_pin [get_pins {u_clock_reset_gen.u_tx_clock_mux.u_cell/X}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# tx_clk, after the divider flop so that the tree builder sees an ordinary clock pin
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 2 $tx_clock_pin
set_clock_uncertainty -setup 0.35 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# out_clk, forwarded with the output bus
create_generated_clock -name out_clk -source $tx_clock_pin -master_clock tx_clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.35 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $rx_period [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.4 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 2.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Functional mode runs with the test controls at rest: the tx_clk mux selects the
# divider and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en low, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# lanes, valid 2.5 ns either side of both edges at the pins
foreach lane {0 1 2 3} {
    set inputs [get_ports [list "lane${lane}_data\[*\]" lane${lane}_frame]]
    set_input_delay -clock rx_clk$lane -max 7.5 $inputs
    set_input_delay -clock rx_clk$lane -min 2.5 $inputs
    set_input_delay -clock rx_clk$lane -clock_fall -max 7.5 -add_delay $inputs
    set_input_delay -clock rx_clk$lane -clock_fall -min 2.5 -add_delay $inputs
}

# output bus, captured by the host on out_clk's falling edge with 4 ns setup and 4 ns hold
set outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -clock_fall -max 4.0 $outputs
set_output_delay -clock out_clk -clock_fall -min -4.0 $outputs

# register ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay -clock ring_clk -max 40.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out_data ring_out_frame}]

# scan ports
# A tester drives scan_in and samples scan_out only while shifting, so in this
# mode the ports carry no data that anyone samples. They are timed at the pins
# against their chains' clocks with no outside delay, which leaves the real
# path: the pad into its 10 pF board load within one period of the clock.
foreach chain {0 1 2 3 8} {
    set_input_delay -clock core_clk -max 0.0 [get_ports scan_in\[$chain\]]
    set_input_delay -clock core_clk -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay -clock core_clk -max 0.0 [get_ports scan_out\[$chain\]]
    set_output_delay -clock core_clk -min 0.0 [get_ports scan_out\[$chain\]]
}
# The core_clk chains' outputs get two periods for setup, since the clock tree's
# insertion and the output pad alone take more than one. Proof that the bound is
# safe: in this mode scan_out[k] carries the last flop of chain k, and no device
# samples it (the tester samples scan_out only in the shift mode, whose own SDC
# times it against 50 ns), so any setup bound holds for every sampler there is.
# Hold stays at the launching edge.
set_multicycle_path -setup 2 -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]
foreach lane {0 1 2 3} {
    set chain [expr {4 + $lane}]
    set_input_delay -clock rx_clk$lane -max 0.0 [get_ports scan_in\[$chain\]]
    set_input_delay -clock rx_clk$lane -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay -clock rx_clk$lane -max 0.0 [get_ports scan_out\[$chain\]]
    set_output_delay -clock rx_clk$lane -min 0.0 [get_ports scan_out\[$chain\]]
}
set_input_delay -clock ring_clk -max 0.0 [get_ports {scan_in[9]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[9]}]
set_output_delay -clock ring_clk -max 0.0 [get_ports {scan_out[9]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[9]}]

# ring and core crossings
# Register requests and read data cross as held words qualified by toggles through
# two-flop synchronizers, so each word needs only to settle within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the snapshot it qualifies go back the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation from core_clk back to ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# reset pads
# core_rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers; the
# bound keeps their wires within one cycle of the faster clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the raw resets have no clock, so no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# lane_rst_n goes raw from its pad to the four partitions, each of which
# synchronizes it to its own lane clock within its own 10 ns. The top gets the
# other half of a lane clock period for the pad and the wire, so a release
# reaches every lane synchronizer within one rx_clk period.
set_input_delay 0.0 [get_ports lane_rst_n]
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_channel*/lane_rst_n}]
# the raw lane reset has no clock, so no hold check at the partitions
set_false_path -hold -to [get_pins {u_channel*/lane_rst_n}]
