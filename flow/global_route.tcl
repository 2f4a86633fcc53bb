source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
source $::env(FLOW_DIR)/corners.tcl

define_corners

read_db [stage_db 7_cts]
set ::clock_tree_built 1
read_constraints $::env(SDC)
layer_rc
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set reports $::env(BUILD)/reports
file mkdir $reports

source $::env(FLOW_DIR)/macro_diodes.tcl
puts "SRAM input diodes: [place_macro_diodes $macro_masters $macro_halo $antenna_diode $macro_diode_skip_pins $macro_diode_skip_drivers]"
global_connect
detailed_placement
check_placement -verbose

# The tracks lie on the cells' grid (floorplan). Metal2 and Metal3 carry most pin access, so global routing
# leaves more of their tracks to the detailed router.
set_routing_layers -signal Metal2-$max_signal_layer -clock Metal2-$max_signal_layer
set overflow [route_global $routing_layer_adjustments $reports/8_grt.congestion.rpt]

# repair on global-route parasitics, rerouting only what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt.repair_design.rpt

# Setup is repaired by sizing only: buffering here strung rebuffer chains onto critical paths, and
# stripping them inside the incremental route ran the session out of memory.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt.repair_timing.rpt
check_placement -verbose

# summary
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/8_grt.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/8_grt.hold.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 >> $reports/8_grt.hold.txt

set out [open $reports/8_grt.summary.txt w]
puts $out "overflow $overflow"
write_slack_summary $out
write_area_summary $out
close $out
puts [read [open $reports/8_grt.summary.txt]]

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db [stage_db 8_grt]
