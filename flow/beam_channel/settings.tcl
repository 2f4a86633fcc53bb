set design_top beam_channel
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set extra_lefs {}
set extra_libs {}

# floorplan
set die_area {0 0 1210 826.1}
set core_area {2.4 3.78 1207.68 824.04}
set capture_band 40
set pin_band 40
set pulse_buffer_master RM_IHPSG13_2P_512x16_c2_bm_bist
set pulse_buffer_orient MX
set template_store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set template_store_orient R0
set macro_halo 10
set pin_band_density 0.5
set utilization_range {50 75}

# pins
set pin_layer Metal4
set pin_pitch 2.4
set lane_pin_pitch 80
set lane_pin_order {lane_data[0] lane_data[1] lane_data[2] lane_data[3] lane_clk lane_data[4] lane_data[5] lane_data[6] lane_data[7] lane_frame}
set clock_pin core_clk
set link_pins {link_valid link_ready link_first link_last link_data[*] link_pending}
set control_pins {core_rst_n lane_rst_n test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set ring_entry_pins {ring_clk ring_rst_n ring_in_data ring_in_frame scan_in[2]}
set ring_exit_pins {ring_out_data ring_out_frame scan_out[2]}
set pin_edge_margin 20

# routing
set min_signal_layer Metal1
set max_signal_layer Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# power
set supply_pin_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 17.6
set sram_strap_width 2.0
set sram_strap_pitch 10.0

# scan chains, one per clock; a chain's clock is the port that its flops trace back to
set scan_chains {
    {scan_in[0] scan_out[0] core_clk}
    {scan_in[1] scan_out[1] lane_clk}
    {scan_in[2] scan_out[2] ring_clk}
}
set scan_enable scan_en
set scan_flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# placement
set place_density 0.68
# tie cells: the fanout limit, and the square whose loads may share one
set tie_fanout 8
set tie_square 40

# spare cells: one cluster within spare_reach of every row point, none in the capture band
set spare_cluster {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_1}
set spare_reach 150
set spare_grid 20
set spare_keepouts [list [list 0 0 [lindex $die_area 2] [expr {$capture_band + 10}]]]
set spare_keepout_margin 20
set spare_clock_net core_clk
set clock_period_ps 8695

# clock tree and routing
set fast_stdcell_lib sg13g2_stdcell_fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
set fast_extra_libs {}
set lane_clock rx_clk
set lane_clock_buffer sg13g2_buf_16
set port_buffer sg13g2_buf_4
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
# Clusters of 100 um fill a leaf with 7.6 sinks on average, where 60 um gave 6.9, for 48 fewer leaves and
# about 42 fF on each (runs/clock_tree_1).
set cts_cluster_diameter 100
set cts_buffer_distance 200
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
# A full leaf is driven by sg13g2_buf_4 at 110 ps of slew at typical, with half the internal power and input
# capacitance of sg13g2_buf_8. The tree builder gives the root's master to its last branch level, which also
# drives the sinks of the gated nets that it does not cluster, and to its delay cells: with sg13g2_buf_4 there
# the clock slew broke 150 ps at typical, and a lighter middle level alone spread the gated subtrees 0.13 ns
# further apart (runs/clock_tree_1).
set cts_leaf_buffer sg13g2_buf_4
set routing_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp

# Every SRAM input gets a diode beside its pin before global routing, tied pins included. A reading of the
# kit's antenna deck that credits a diffusion only from the metal that joins it upward read 204.4 against
# 200 on the pulse buffer's B_BIST_DIN[0], whose tie cell 200 um away joined the pin's 176 um of Metal3 only
# through Metal4 and Metal5. Clock pins, on their built tree, and the tied delay pins get none.
set macro_diode_skip_pins {*_CLK *_DLY}
set macro_diode_skip_drivers {}
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# repair margins, in ns
#
# After the tree, setup is repaired 0.4 ns above the target, since repair at global route is slow and the
# global-route parasitics took 0.30 ns off it (core_clk +0.369 ns after the tree, +0.073 ns at global
# route, runs/beam_channel_budget_1). Global route repairs to 0.1 ns, which is about what the detailed
# wires took from the placement of signoff_full_1 (+0.059 to +0.008 ns). Hold is repaired to 0.03 ns up
# to global route, since the routed database read up to 0.05 ns less, and the ECO stage repairs the rest
# on the extraction. Detailed routing starts only with no path more than 0.1 ns short at global route.
# Slew and capacitance are held 20% inside their limits from global routing on: the extracted wires came
# out heavier than the estimate, and sign-off's slow corner adds 12% to their capacitance.
set cts_setup_margin 0.4
set setup_margin 0.1
set hold_margin 0.03
set electrical_margin 20
set route_setup_limit -0.1

# ECO rounds on the routed database
#
# Setup repair only sizes, and its own figure read 0.035 ns above the extraction on the ten worst endpoints
# of the last round (runs/beam_channel_budget_1), so it aims 0.05 ns high. Setup and hold at slow are judged
# as sign-off's slow corner takes them, on the extraction with its capacitance times 1.12, and a stage figure
# under 0.04 ns counts as a miss. Hold buffers are timed with wire load models on their new nets, which
# reads them short, so 0.02 ns is enough.
set eco_rounds 3
set eco_antenna_repairs 3
set eco_setup_margin 0.05
set eco_setup_target 0.04
set eco_hold_margin 0.02
set eco_electrical_margin 20
# Slew and capacitance are judged on the same scaled extraction: a trial build ended its rounds with no
# violation on the plain extraction and one flop output at 303.9 fF against 300 fF at sign-off's slow corner.
set eco_capacitance_scale 1.12
