source $::env(FLOW_DIR)/common.tcl

# Corners are timed one at a time, slow first, then fast: with both loaded, tx_clk and out_clk take the slow
# corner's latency up to the divider at the fast one too.
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macro_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
lappend fast_libs $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $partition_dir/beam_channel_fast.lib

read_db [stage_db 8_grt]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

if {![grt::have_routes]} {
    error "[stage_db 8_grt] holds no global routes"
}

# The global route stage ends with hold repair at fast, in a session that then times that corner alone,
# and its hold buffers took two paths at slow to -0.144 ns (the merge's head copy to the resolver's window
# end). Setup at slow is repaired once more on the global routes before the check below.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_route.repair_setup.rpt

# Detailed routing starts only once setup between registers is nearly met at global route. Output ports
# whose budget misses for the clock's insertion delay are listed and do not hold it back, since routing
# cannot change them.
estimate_parasitics -global_routing
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $route_setup_limit] {
    set endpoint [get_property $path endpoint]
    set line [format "%.3f ns at %s" [get_property $path slack] [get_full_name $endpoint]]
    if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
        puts "output port budget misses by $line"
    } else {
        lappend misses $line
    }
}
if {[llength $misses]} {
    error "setup misses at global route, [llength $misses] endpoints beyond $route_setup_limit ns, worst [lindex $misses 0]"
}

# The floorplan gave each pad's port two pins, one on the bond pad and a sliver where the pad's own pin
# meets it, and the detailed router takes one pin a port (DRT-0302). The bond pad's pin stays.
set slivers 0
foreach bterm [$block getBTerms] {
    set pins [lsort -command {apply {{a b} {
        set area_a 0
        set area_b 0
        foreach box [$a getBoxes] { set area_a [expr {$area_a + [$box getDX] * [$box getDY]}] }
        foreach box [$b getBoxes] { set area_b [expr {$area_b + [$box getDX] * [$box getDY]}] }
        expr {$area_a > $area_b ? -1 : $area_a < $area_b ? 1 : 0}
    }}} [$bterm getBPins]]
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [lrange $pins 1 end] {
        odb::dbBPin_destroy $pin
        incr slivers
    }
}
puts "pad port pins removed: $slivers"

# decap and fill before the wires, so that no cell lands on a finished route
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

proc route {report} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
route $reports/9_route.drc.rpt

# Antennas left by the router: diodes, then route again. Fill stands in every gap by now, so the fill around
# the gates of each failing net goes first, and the gaps left are filled again after the repair.
proc free_fill {report radius} {
    set file [open $report]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
    close $file
    set margin [ord::microns_to_dbu $radius]
    set freed 0
    foreach {match name} $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x0 [expr {[$box xMin] - $margin}]
            set y0 [expr {[$box yMin] - $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            foreach inst [$::block getInsts] {
                if {![regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
                set b [$inst getBBox]
                if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
                    odb::dbInst_destroy $inst
                    incr freed
                }
            }
        }
    }
    return $freed
}

set rounds 0
while {[check_antennas -report_file $reports/9_route.antennas.txt] && $rounds < 3} {
    puts "fill cells removed beside failing nets: [free_fill $reports/9_route.antennas.txt 10]"
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    route $reports/9_route.drc.rpt
    incr rounds
}
set antenna_violations [check_antennas -report_file $reports/9_route.antennas.txt]

set drc_count 0
if {[file exists $reports/9_route.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [read [open $reports/9_route.drc.rpt]]]
}

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/9_route.grid_$net.rpt
}
write_db [stage_db 9_route]

source $::env(FLOW_DIR)/algenib/summary.tcl

# Summary on extracted parasitics, slow then fast. The database is written first, since extraction drops
# the router's patches, and the timer reads the extraction only from its SPEF.
set spef $::env(BUILD)/9_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/9_route.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/9_route.hold.txt
set out [open $reports/9_route.summary.txt w]
puts $out "router violations $drc_count  antenna violations $antenna_violations after $rounds rounds of repair"
write_slack_summary $out slow
write_clock_summary $out slow

foreach lib $fast_libs {
    read_liberty $lib
}
define_scene fast -mode default -liberty $fast_libs
read_spef $spef
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/9_route.hold.txt
write_slack_summary $out fast
write_clock_summary $out fast
write_area_summary $out
close $out
puts [read [open $reports/9_route.summary.txt]]
