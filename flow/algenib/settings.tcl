set design_top algenib
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}

set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set partition_dir $::env(BUILD)/views
set extra_lefs [list $io_dir/lef/sg13g2_io.lef $bondpad_lef $partition_dir/beam_channel.lef]
set extra_libs [list $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
if {[file exists $partition_dir/beam_channel_slow.lib]} {
    lappend extra_libs $partition_dir/beam_channel_slow.lib
}

# die: the south pad row sets the width, 52% utilization the height
set seal_ring 70
set bondpad_size 70
set pad_height 180
set pad_width 80
set supply_gap 10
set core_margin 40
set core_width 5760
set core_height $::env(CORE_HEIGHT)
set io_offset [expr {$seal_ring + $bondpad_size}]
set core_offset [expr {$io_offset + $pad_height + $core_margin}]
# rows start on the 3.78 um row grid counted from the die's edge, so the core's
# lower edge moves up by 2.88 um and the die grows by as much
set row_height 3.78
set core_bottom [expr {ceil($core_offset / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_offset}]
set die_height [expr {$core_bottom + $core_height + $core_offset}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_offset $core_bottom [expr {$core_offset + $core_width}] [expr {$core_bottom + $core_height}]]

# regions in core coordinates; the partitions' height is their abstract's, the
# north strip takes the rest of the core
set south_strip 40
set partitions {
    u_channel0 {0 40}
    u_channel1 {1250 40}
    u_channel2 {3300 40}
    u_channel3 {4550 40}
}
set top_centre_x {2460 3300}
set north_strip_height 60
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fifo_orient MX
set macro_halo 10
# output FIFO input diodes, left out as in the partition
set macro_diode_skip_pins {*_CLK *_DLY}
set macro_diode_skip_drivers {}

# pads, west to east on north and south, south to north on east and west
proc lane_pads {lane} {
    set names {}
    foreach bit {0 1 2 3} { lappend names u_pad_lane${lane}_data$bit.u_cell }
    lappend names u_pad_lane${lane}_clk.u_cell
    foreach bit {4 5 6 7} { lappend names u_pad_lane${lane}_data$bit.u_cell }
    lappend names u_pad_lane${lane}_frame.u_cell
    return $names
}
set output_pads {}
foreach bit {0 1 2 3 4 5 6 7} { lappend output_pads u_pad_out_data$bit.u_cell }
lappend output_pads u_pad_out_valid.u_cell u_pad_out_clk.u_cell
foreach bit {8 9 10 11 12 13 14 15} { lappend output_pads u_pad_out_data$bit.u_cell }

set south_pads [concat \
    u_pad_south_lane0_iovdd u_pad_south_lane0_iovss [lane_pads 0] \
    u_pad_south_lane1_iovdd u_pad_south_lane1_iovss [lane_pads 1] \
    u_pad_south_output_iovdd0 u_pad_south_output_iovss0 $output_pads u_pad_south_output_iovss1 u_pad_south_output_iovdd1 \
    [lane_pads 2] u_pad_south_lane2_iovss u_pad_south_lane2_iovdd \
    [lane_pads 3] u_pad_south_lane3_iovss u_pad_south_lane3_iovdd]

# north: each channel's scan pads above its control pins, the ring and reset pads beside core_clk,
# which stands at the centre above the clock tree's root, and the ring's return above u_channel3's exit
set north_runs {
    900 {u_pad_scan_in0.u_cell u_pad_scan_out0.u_cell u_pad_scan_in4.u_cell u_pad_scan_out4.u_cell}
    1520 {u_pad_north_vdd0 u_pad_north_vss0}
    2150 {u_pad_scan_in1.u_cell u_pad_scan_out1.u_cell u_pad_scan_in5.u_cell u_pad_scan_out5.u_cell}
    2600 {u_pad_ring_in_data.u_cell u_pad_ring_in_frame.u_cell u_pad_ring_rst_n.u_cell u_pad_ring_clk.u_cell
          u_pad_scan_in9.u_cell u_pad_north_iovdd0 u_pad_north_iovss0}
    3200 {u_pad_core_clk.u_cell u_pad_core_rst_n.u_cell u_pad_lane_rst_n.u_cell u_pad_test_mode.u_cell
          u_pad_scan_en.u_cell u_pad_scan_in8.u_cell u_pad_scan_out8.u_cell}
    4200 {u_pad_scan_in2.u_cell u_pad_scan_out2.u_cell u_pad_scan_in6.u_cell u_pad_scan_out6.u_cell}
    4830 {u_pad_north_vdd1 u_pad_north_vss1}
    5450 {u_pad_scan_in3.u_cell u_pad_scan_out3.u_cell u_pad_scan_in7.u_cell u_pad_scan_out7.u_cell}
    5880 {u_pad_ring_out_data.u_cell u_pad_ring_out_frame.u_cell u_pad_scan_out9.u_cell}
}
set east_pads {u_pad_east_vdd0 u_pad_east_vss0}
set west_pads {u_pad_west_vdd0 u_pad_west_vss0}
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# routing
set min_signal_layer Metal2
set max_signal_layer TopMetal2
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# power; the ring's two TopMetal2 sides run the die's width 10 um wide side by side, and the kit's rule TM2.bR
# holds TopMetal2 lines 5 um apart beside a line wider than 5 um over a run of more than 50 um
set ring_width 10
set ring_spacing 5
set ring_offset 4
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm2_width 10
set strap_tm2_pitch 60
set sram_strap_width 2.0
set sram_strap_pitch 10.0

# placement
set place_density 0.6
# tie cells: the fanout limit, and the square whose loads may share one
set tie_fanout 8
set tie_square 40

# spare cells: one cluster within spare_reach of every row point, none beside the fixed output registers
set spare_cluster {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_1}
set spare_reach 150
set spare_grid 20
set spare_keepouts {}
set spare_keepout_margin 20
set spare_clock_net core_clock
set clock_period_ps 8695

# repair margins, in ns
#
# Placement repairs setup to a small margin, since the tree and its own repair follow. After the tree,
# setup is repaired 0.3 ns above the target, because repair at global route is slow and sizes only.
# Global route repairs to 0.1 ns, and the extraction kept it: core_clk read +0.096 ns there and
# +0.576 ns routed (runs/signoff_full_1). Hold gets 0.05 ns up to global route, and detailed routes still
# took 0.14 ns from one slow hold path (+0.127 ns at global route, -0.017 ns routed), so the ECO stage
# repairs hold again on the extraction. It repairs whenever the routed hold is below its margin, 0.03 ns:
# in runs/signoff_full_2 the stage read +0.005 ns on the output FIFO's write data and repaired nothing,
# since it then acted only on a negative slack, and the flat netlist of both levels read the same path
# 0.011 ns lower (-0.006 ns at fast), so the margin is more than twice that shift. Detailed
# routing starts only with no register path more than 0.1 ns short at global route. Global route's
# electrical repair keeps 20% from the slew and capacitance limits.
set place_setup_margin 0.05
set cts_setup_margin 0.3
set cts_hold_margin 0.05
set grt_setup_margin 0.1
set grt_hold_margin 0.05
set grt_electrical_margin 20
set eco_hold_margin 0.03

# The tree stage balances core_clk on placement estimates. Routed and extracted, the partitions' registers
# came 0.157 and 0.167 ns earlier against the top's than that balance left them (flat clock insertion at
# slow, runs/signoff_full_8 and signoff_full_9), which took the flat skew to 0.75 ns, so the balance puts
# the partitions' middle that much later.
set core_clk_partition_offset 0.16
set route_setup_limit -0.1
