source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_nets.tcl

define_corners
read_db [stage_db 9_route]
set ::clock_tree_built 1
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal Metal2-$max_signal_layer -clock Metal2-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# worst slack over every path group, in ns
proc worst_slack {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $delay paths at $scene"
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# the worst setup endpoints at slow, {name slack pin} with the slack in ns
proc worst_endpoints {count} {
    set found {}
    foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
            dict set found $name [list $name $slack $pin]
        }
    }
    return [lrange [lsort -real -index 1 [dict values $found]] 0 [expr {$count - 1}]]
}

set port_exempt [list $scan_enable test_mode]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

proc electrical_violations {} {
    set count 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        utl::redirectStringBegin
        report_check_types $kind -violators
        set text [utl::redirectStringEnd]
        incr count [regexp -all -line {\(VIOLATED\)} $text]
    }
    return $count
}

# the routed database's parasitics, extracted in a session of its own
proc judge {spef} {
    global eco_capacitance_scale
    if {$spef eq ""} {
        set spef $::env(BUILD)/10_eco.spef
        write_db $::env(BUILD)/10_eco_round.odb
        set log $::env(BUILD)/logs/10_eco_extract.log
        if {[catch {exec env EXTRACT_DB=$::env(BUILD)/10_eco_round.odb EXTRACT_SPEF=$spef \
                openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} result]} {
            error "extraction failed: $result (see $log)"
        }
    }
    read_spef $spef
    set hold_fast [worst_slack fast min]

    # Sign-off's slow corner takes the extraction's capacitance times 1.12, so setup, hold at slow, slew and
    # capacitance are judged on a scaled copy, which stays loaded for the next round's setup and electrical
    # repair. Chains of small buffers read up to 0.1 ns better on the plain extraction.
    set scaled $::env(BUILD)/10_eco_scaled.spef
    exec python3 $::env(FLOW_DIR)/scale_spef.py $spef $eco_capacitance_scale $scaled
    read_spef $scaled
    file delete $scaled
    return [list [worst_slack slow max] $hold_fast [worst_slack slow min] [electrical_violations]]
}

# rounds of repair on the routed database, until nothing misses or the rounds run out
set last_spef $::env(BUILD)/9_route.spef
lassign [judge $last_spef] setup hold_fast hold_slow electrical
puts [format "routed: setup %.3f ns, hold fast %.3f ns, hold slow %.3f ns, electrical violations %d" \
    $setup $hold_fast $hold_slow $electrical]
set rounds 0
set bare_ports [bare_input_ports $port_exempt]
while {($setup < $eco_setup_target || $hold_fast < 0 || $hold_slow < 0 || $electrical > 0 || [llength $bare_ports]) \
        && $rounds < $eco_rounds} {
    incr rounds
    set before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    # Setup repair only sizes. A resized cell keeps its routed wires, which the last extraction times,
    # while a new buffer's nets have no parasitics until they are routed: with buffering, rounds read
    # +0.086 and +0.178 ns where the extraction then read -0.023 and -0.020 ns. Global routes in the
    # session would time them, but repair then stopped on RSZ-0074 and insert_buffer on a floating
    # point exception in the legalizer.
    # A repair that stops with an error ends the rounds once what it changed is routed and timed.
    set failed [catch {
        buffer_ports_at_pins $bare_ports $port_buffer
        buffer_electrical_violations sg13g2_buf_4
        # scan_en and test_mode are held by case analysis, which repair would leave alone
        unset_case_analysis [get_ports $port_exempt]
        repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
        set_case_analysis 0 [get_ports $port_exempt]
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
        read_spef $last_spef
        repair_timing -hold -hold_margin $eco_hold_margin
    } failure]
    if {$failed} {
        puts "eco round $rounds: repair stopped, and this round is the last: $failure"
    }
    detailed_placement
    set repair_view [worst_endpoints 10]
    set nets [touched_nets $before [placement_snapshot]]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    puts "eco round $rounds: [llength $nets] nets rerouted"
    filler_placement $fill_cells
    global_connect
    if {![llength $nets]} {
        # repair found nothing that it could change, and another round would find the same; the figures
        # below come from the last extraction
        read_spef $last_spef
        break
    }
    detailed_route -output_drc $reports/10_eco.drc.rpt -droute_end_iter 64 -verbose 1
    # A diode's own route can leave another long wire, as a Metal3 branch to a buffer input at a ratio of
    # 421 did after one repair in the release 1.3 candidate, so repairs go on while violations remain.
    set antenna_repairs 0
    while {[check_antennas -report_file $reports/10_eco.antennas.txt] && $antenna_repairs < $eco_antenna_repairs} {
        incr antenna_repairs
        remove_fillers
        repair_antennas $antenna_diode -iterations 1
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $reports/10_eco.drc.rpt -droute_end_iter 64 -verbose 1
    }
    lassign [judge ""] setup hold_fast hold_slow electrical
    set last_spef $::env(BUILD)/10_eco.spef
    foreach entry $repair_view {
        lassign $entry name estimate pin
        set extracted none
        foreach path [find_timing_paths -scenes slow -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$extracted eq "none" || $slack < $extracted} { set extracted $slack }
        }
        if {$extracted ne "none"} { set extracted [format %.3f $extracted] }
        puts [format "eco round %d correlation: %-60s repair %.3f ns  extracted %s ns" $rounds $name $estimate $extracted]
    }
    set bare_ports [bare_input_ports $port_exempt]
    puts [format "after eco round %d: setup %.3f ns, hold fast %.3f ns, hold slow %.3f ns, electrical violations %d" \
        $rounds $setup $hold_fast $hold_slow $electrical]
    if {$failed} break
}

read_spef $last_spef
set drc_count 0
if {$rounds && [file exists $reports/10_eco.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [read [open $reports/10_eco.drc.rpt]]]
}
set antenna_violations [check_antennas -report_file $reports/10_eco.antennas.txt]
set renamed [unique_net_names]
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD)/final.odb
write_verilog $::env(BUILD)/final.v

# the last extraction lacks renamed nets, which the partition's views would then time on no wire
if {$renamed} {
    set log $::env(BUILD)/logs/10_eco_final_extract.log
    if {[catch {exec env EXTRACT_DB=$::env(BUILD)/final.odb EXTRACT_SPEF=$::env(BUILD)/final.spef \
            openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} result]} {
        error "extraction failed: $result (see $log)"
    }
} else {
    file copy -force $last_spef $::env(BUILD)/final.spef
}

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/10_eco.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/10_eco.hold.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 >> $reports/10_eco.hold.txt
set out [open $reports/10_eco.summary.txt w]
puts $out "eco rounds $rounds  router violations $drc_count  antenna violations $antenna_violations  electrical violations $electrical"
puts $out [format "judged with sign-off's capacitance at slow: setup %.3f ns  hold slow %.3f ns  hold fast %.3f ns" \
    $setup $hold_slow $hold_fast]
write_slack_summary $out
write_area_summary $out
close $out
puts [read [open $reports/10_eco.summary.txt]]
