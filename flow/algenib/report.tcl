source $::env(FLOW_DIR)/common.tcl

read_db [stage_db $::env(STAGE)]
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

set report $::env(BUILD)/reports/$::env(STAGE)_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        puts [format "setup %-12s WNS %7.3f ns" $group [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
}
report_worst_slack -max -digits 3
report_tns -digits 3
foreach group {core_clk tx_clk out_clk ring_clk} {
    set total 0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    puts [format "setup %-12s TNS %9.3f ns" $group $total]
}
report_worst_slack -min -digits 3
report_design_area
