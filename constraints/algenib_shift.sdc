set scan_period 50.0
set tx_clock_pin [get_pins {u_clock_reset_gen.u_tx_clock_mux.u_cell/X}]

# Shift mode: test_mode bypasses the tx_clk divider and the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects every flop's scan input
set_case_analysis 1 [get_ports scan_en]

# core_clk, which also clocks the tx_clk registers through the bypass
create_clock -name core_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# out_clk, forwarded through the same bypass
create_generated_clock -name out_clk -source $tx_clock_pin -master_clock core_clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.35 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $scan_period [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.4 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

# ring_clk
create_clock -name ring_clk -period $scan_period [get_ports ring_clk]
set_clock_uncertainty -setup 2.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan chains, at the pins: the tester drives 10 ns after its clock edge and
# samples 10 ns before the next one
foreach chain {0 1 2 3 8} {
    set_input_delay -clock core_clk -max 10.0 [get_ports scan_in\[$chain\]]
    set_input_delay -clock core_clk -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay -clock core_clk -max 10.0 [get_ports scan_out\[$chain\]]
    set_output_delay -clock core_clk -min 0.0 [get_ports scan_out\[$chain\]]
}
foreach lane {0 1 2 3} {
    set chain [expr {4 + $lane}]
    set_input_delay -clock rx_clk$lane -max 10.0 [get_ports scan_in\[$chain\]]
    set_input_delay -clock rx_clk$lane -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay -clock rx_clk$lane -max 10.0 [get_ports scan_out\[$chain\]]
    set_output_delay -clock rx_clk$lane -min 0.0 [get_ports scan_out\[$chain\]]
}
set_input_delay -clock ring_clk -max 10.0 [get_ports {scan_in[9]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[9]}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {scan_out[9]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[9]}]

# Resets reach the flops directly through the bypass, on the same tester timing. The tester changes them
# 10 ns after the clock and no sooner, which their hold needs: the clock reaches the reset synchronizers
# up to 4 ns after the pad.
set_input_delay -clock core_clk -max 10.0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 10.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk -max 10.0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 10.0 [get_ports ring_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 10.0 -add_delay [get_ports lane_rst_n]
    set_input_delay -clock rx_clk$lane -min 10.0 -add_delay [get_ports lane_rst_n]
}

# functional inputs and outputs keep their pin timing while shifting
foreach lane {0 1 2 3} {
    set inputs [get_ports [list "lane${lane}_data\[*\]" lane${lane}_frame]]
    set_input_delay -clock rx_clk$lane -max 7.5 $inputs
    set_input_delay -clock rx_clk$lane -min 2.5 $inputs
    set_input_delay -clock rx_clk$lane -clock_fall -max 7.5 -add_delay $inputs
    set_input_delay -clock rx_clk$lane -clock_fall -min 2.5 -add_delay $inputs
}
set outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -clock_fall -max 4.0 $outputs
set_output_delay -clock out_clk -clock_fall -min -4.0 $outputs
# The ring's func budget of 40 ns counts on its 100 ns period; shifting at 50 ns, the ring ports take the
# tester's 10 ns, as the scan ports do.
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out_data ring_out_frame}]

# ring and core crossings
# Held words qualified by synchronized toggles, as in functional mode; shifting
# itself never crosses, since each chain has one clock.
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the snapshot it qualifies go back the same way.
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation from core_clk back to ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
