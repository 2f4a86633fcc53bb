source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

define_corners

read_db [stage_db 6_place]
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal Metal2-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set block [ord::get_db_block]
set lane_port [get_full_name [get_property [get_clocks $lane_clock] sources]]

source $::env(FLOW_DIR)/capture_band.tcl
set capture_flops [place_capture_flops]
set row_height 3.78
set core_y0 [lindex $core_area 1]
detailed_placement

# scan enable and test mode trees
#
# The functional constraints hold scan_en and test_mode at 0, so repair leaves their nets alone: scan_en with
# a load on every scan flop, far past the fanout limit, on which antenna repair also stalls, and test_mode
# with the clock gates and the SRAM inputs' diodes, which came within 2% of the slew limit on the extraction.
# Lift the case analysis for one repair with the later stages' margins, which builds the trees; the
# constraints are read again after the clock tree.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement

# falling-edge capture flops get an inverter each, beside them
repair_clock_inverters

# lane clock: one tree local to the capture flops in the band, one for port A of the pulse buffer and the
# rest of the lane logic above it, both from buffers at the lane_clk pin
#
# The two buffers are of a master outside the tree builder's list. It takes a net that a listed buffer
# drives or loads as built already and leaves it as it is (CTS-0105).
set lane_net [[$block findBTerm $lane_port] getNet]
set capture_names [lmap inst $capture_flops {$inst getName}]
set capture_loads {}
set write_loads {}
foreach iterm [$lane_net getITerms] {
    set inst [$iterm getInst]
    set sinks [list $inst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set sinks {}
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend sinks [$sink getInst] }
        }
    }
    set capture 1
    foreach sink $sinks {
        if {[$sink getName] ni $capture_names} { set capture 0 }
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {$capture} { lappend capture_loads $pin } else { lappend write_loads $pin }
}
set pin_x [ord::dbu_to_microns [[[$block findBTerm $lane_port] getBBox] xCenter]]
set buffer_y [expr {$core_y0 + 2 * $row_height}]
insert_buffer -buffer_cell $lane_clock_buffer -net [$lane_net getName] -load_pins $capture_loads \
    -location [list [expr {$pin_x - 10}] $buffer_y] -buffer_name lane_capture_clock -net_name lane_capture_clock
insert_buffer -buffer_cell $lane_clock_buffer -net [$lane_net getName] -load_pins $write_loads \
    -location [list [expr {$pin_x + 10}] $buffer_y] -buffer_name lane_write_clock -net_name lane_write_clock
puts "lane clock: [llength $capture_loads] capture loads, [llength $write_loads] write loads"
detailed_placement

# clock trees
#
# The kit's fanout limit of 8 binds the trees too, so leaves take at most 8 sinks. Non-default rules stay
# off, since repair after the tree stopped on them (ODB-0445), and so do dummy loads, which would drive nothing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer -sink_clustering_buffer $cts_leaf_buffer
report_cts

# branch sinks onto leaves, then the fanout split
buffer_branch_sinks $cts_leaf_buffer
split_clock_fanout $cts_cluster_size $cts_leaf_buffer
detailed_placement

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# SRAM clock pins
#
# The latency balancer brings the SRAMs' clock pins up to the latest sink of core_clk, behind the clock
# gates' subtrees. There the pulse buffer's read clock sat behind 12 delay buffers, and its read data (6.79 ns
# clock-to-output at slow) missed the window loader's registers by 0.033 ns, while every path into either SRAM
# kept 3.6 ns or more (runs/beam_channel_signoff_2). Take the single-fanout delay buffers off each SRAM clock
# pin, nearest the pin first, until its latency at slow is no later than the registers' mean. The pins stay
# within the registers' spread, so the flat skew across partitions and macros does not grow.
proc trim_macro_clock_delay {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set clocks {}
        foreach found [get_property $pin clocks] { lappend clocks [get_name $found] }
        if {$clock ni $clocks} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} { lappend macros $pin } else { lappend registers $pin }
    }
    if {![llength $registers]} { error "no register on $clock" }
    set sum 0.0
    foreach pin $registers { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$sum / [llength $registers]}]
    puts [format "%s: %d register clock pins, mean latency %.3f ns" $clock [llength $registers] $mean]
    set removed 0
    foreach pin $macros {
        set name [get_full_name $pin]
        while {1} {
            set latency [get_property [get_pins $name] arrival_max_rise]
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$latency <= $mean || $driver eq "" || ![string match delaybuf* [$driver getName]]} break
            set input [[$driver findITerm A] getNet]
            set fanout 0
            foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
            if {[llength [$net getITerms]] != 2 || $fanout != 1} break
            puts [format "  %s at %.3f ns: remove %s" $name $latency [$driver getName]]
            remove_buffers [$driver getName]
            estimate_parasitics -placement
            incr removed
        }
        puts [format "  %s at %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
    }
    puts "delay buffers removed from macro clock pins: $removed"
}
estimate_parasitics -placement
trim_macro_clock_delay core_clk

estimate_parasitics -placement
repair_design
detailed_placement

# setup, then hold at both corners
#
# The margin covers the setup that global-route parasitics take away, since repair there is slow.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin $cts_setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# summary
estimate_parasitics -placement
set reports $::env(BUILD)/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/7_cts.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/7_cts.hold.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 >> $reports/7_cts.hold.txt

set out [open $reports/7_cts.summary.txt w]
write_slack_summary $out
foreach {clock pins} [::clock_arrival::latencies] {
    foreach scene {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $scene]} { lappend times [dict get $corners $scene] }
        }
        set times [lsort -real $times]
        puts $out [format "%-9s clock %-4s sinks %5d  latency %.3f to %.3f ns  spread %.3f ns" $clock $scene \
            [llength $times] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
            [expr {([lindex $times end] - [lindex $times 0]) * 1e9}]]
    }
}
write_area_summary $out
close $out
puts [read [open $reports/7_cts.summary.txt]]

check_power_grid -net VDD
check_power_grid -net VSS
source $::env(FLOW_DIR)/spare_cells.tcl
protect_spare_flops
write_db [stage_db 7_cts]
