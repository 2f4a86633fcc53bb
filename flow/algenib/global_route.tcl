source $::env(FLOW_DIR)/common.tcl

# Corners are timed one at a time, slow first, then fast: with both loaded, tx_clk and out_clk take the slow
# corner's latency up to the divider at the fast one too.
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macro_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
lappend fast_libs $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $partition_dir/beam_channel_fast.lib

read_db [stage_db 7_cts]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# antenna diodes at the partitions' edges
#
# The partitions' abstract has no antenna values, so a net across their edge can break the rule in the GDS
# while check_antennas passes. Each partition input gets a diode beside its pin, and each top gate that a
# partition drives one beside that gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net iterm} {
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $::block $::diode_master partition_diode_$::diodes]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net $iterm
            continue
        }
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isCore]} { add_diode $net $load }
        }
    }
}
puts "antenna diodes at partition edges: $diodes"

source $::env(FLOW_DIR)/macro_diodes.tcl
puts "output FIFO input diodes: [place_macro_diodes $macro_masters $macro_halo sg13g2_antennanp $macro_diode_skip_pins $macro_diode_skip_drivers]"
global_connect
detailed_placement
check_placement -verbose

# The tracks lie on the cells' grid (floorplan). Metal2 and Metal3 carry most pin access, so global routing
# leaves more of their tracks to the detailed router.
set overflow [route_global {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} $reports/8_grt.congestion.rpt]

# repair on global-route parasitics, rerouting only what moved
# Slew and capacitance are held inside their limits by the margin, since the extraction and sign-off's
# slow corner read heavier: an output of the FIFO came to 67.04 fF against the SRAM's 64 fF at sign-off.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $grt_electrical_margin -cap_margin $grt_electrical_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt.repair_design.rpt

# Setup is repaired by sizing only: buffering at this stage strings rebuffer chains onto critical paths.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt.repair_timing.rpt

# antennas on the global routes, while the rows still have room for diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

source $::env(FLOW_DIR)/algenib/summary.tcl

# summary at slow
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/8_grt.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/8_grt.hold.txt
set out [open $reports/8_grt.summary.txt w]
puts $out "overflow $overflow  antenna diodes at partition edges $diodes"
write_slack_summary $out slow
write_clock_summary $out slow

# hold at fast
foreach lib $fast_libs {
    read_liberty $lib
}
define_scene fast -mode default -liberty $fast_libs
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt.repair_hold.rpt
check_placement -verbose

# summary at fast; setup at slow after this repair shows at detailed routing
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/8_grt.hold.txt
write_slack_summary $out fast
write_clock_summary $out fast
write_area_summary $out
close $out
puts [read [open $reports/8_grt.summary.txt]]

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db [stage_db 8_grt]
