source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
source $::env(FLOW_DIR)/corners.tcl

define_corners

read_db [stage_db 8_grt]
set ::clock_tree_built 1
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal Metal2-$max_signal_layer -clock Metal2-$max_signal_layer

set reports $::env(BUILD)/reports
file mkdir $reports

if {![grt::have_routes]} {
    error "[stage_db 8_grt] holds no global routes"
}

# detailed routing only once setup is nearly met at global route
estimate_parasitics -global_routing
set worst [sta::worst_slack_cmd max]
set worst_ns [sta::time_sta_ui $worst]
puts [format "worst setup slack at global route: %.3f ns" $worst_ns]
if {$worst_ns < $route_setup_limit} {
    error [format "setup misses by %.3f ns at global route, more than the %.3f ns from which detailed routing starts" \
        [expr {-$worst_ns}] [expr {-$route_setup_limit}]]
}

# diodes where the global routes already break the antenna rule, with a margin for the detailed wires
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30

# decap and fill before the wires, so that no cell lands on a finished route
filler_placement $fill_cells
global_connect
check_placement -verbose

proc route {report} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
route $reports/9_route.drc.rpt

# antennas left by the router: diodes, then route again
set rounds 0
while {[check_antennas -report_file $reports/9_route.antennas.txt] && $rounds < 3} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1
    filler_placement $fill_cells
    global_connect
    route $reports/9_route.drc.rpt
    incr rounds
}
set antenna_violations [check_antennas -report_file $reports/9_route.antennas.txt]

set drc_count 0
if {[file exists $reports/9_route.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [read [open $reports/9_route.drc.rpt]]]
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db [stage_db 9_route]

# summary on extracted parasitics; the database is written first, since extraction drops the router's patches
extract $::env(BUILD)/9_route.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/9_route.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/9_route.hold.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 >> $reports/9_route.hold.txt

set out [open $reports/9_route.summary.txt w]
puts $out "router violations $drc_count  antenna violations $antenna_violations"
write_slack_summary $out
write_area_summary $out
close $out
puts [read [open $reports/9_route.summary.txt]]
