source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_nets.tcl

# Hold is repaired at the fast corner alone: with both corners loaded, tx_clk and out_clk take the slow
# corner's latency up to the divider at the fast one too. Setup at slow had 0.39 ns to spare after routing.
# The database and its extraction come from the stage's step at slow.
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macro_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
lappend fast_libs $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $partition_dir/beam_channel_fast.lib
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

read_db $::env(BUILD)/10_slow.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
foreach lib $fast_libs {
    read_liberty $lib
}
define_scene fast -mode default -liberty $fast_libs
read_spef $::env(BUILD)/10_slow.spef

set reports $::env(BUILD)/reports
file mkdir $reports

proc worst_hold {} {
    set worst {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# one round of hold repair on the routed database, rerouting only what it touched
set hold [worst_hold]
puts [format "routed: hold fast %.3f ns" $hold]
set rerouted 0
if {$hold < $eco_hold_margin} {
    set before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    set nets [touched_nets $before [placement_snapshot]]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set rerouted [llength $nets]
    puts "eco: $rerouted nets rerouted"
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/10_eco.drc.rpt -droute_end_iter 64 -verbose 1
}

set drc_count 0
if {$rerouted && [file exists $reports/10_eco.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [read [open $reports/10_eco.drc.rpt]]]
}
set antenna_violations [check_antennas -report_file $reports/10_eco.antennas.txt]
unique_net_names
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/10_eco.grid_$net.rpt
}
write_db $::env(BUILD)/final.odb

# hold at fast on the extracted result; the database is written first, since extraction rewrites the wires
set spef $::env(BUILD)/final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/10_eco.hold.txt
set out [open $reports/10_eco.summary.txt w]
puts $out [string trim [read [open $reports/10_slow.summary.txt]]]
puts $out [format "nets rerouted %d  router violations %d  antenna violations %d  hold fast before %.3f ns after %.3f ns" \
    $rerouted $drc_count $antenna_violations $hold [worst_hold]]
close $out
puts [read [open $reports/10_eco.summary.txt]]
