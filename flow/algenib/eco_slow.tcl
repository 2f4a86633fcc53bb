source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_nets.tcl

# Slew, capacitance and setup at slow on the routed database, judged on the extraction times 1.12 as
# sign-off's slow corner reads it, in a session of its own, since the hold step that follows times the fast
# corner alone. Global route's repair estimates the wires: the output FIFO's B_DOUT[20] drove 212 um to its
# load at 60.5 fF extracted and 67.34 fF at sign-off, against 64 fF (runs/signoff_full_9), and a path from
# the offset registers to a link receiver's corrected time read +0.164 ns on the extraction and -0.009 ns at
# sign-off (runs/signoff_full_10). The pad cells' pins are the sign-off command's to judge against the
# board's load, and port nets stay as they are. Setup is repaired by sizing alone, since a resized cell
# keeps its routed wires, which the extraction times, where a new buffer's nets would have none.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_capacitance_scale 1.12
set electrical_buffer sg13g2_buf_4
set eco_setup_target 0.05
set eco_setup_margin 0.1

read_db [stage_db 9_route]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set reports $::env(BUILD)/reports
file mkdir $reports

proc read_scaled {spef} {
    set scaled $::env(BUILD)/10_slow_scaled.spef
    exec python3 $::env(FLOW_DIR)/scale_spef.py $spef $::eco_capacitance_scale $scaled
    read_spef $scaled
    file delete $scaled
}

# violating pins outside the pad cells and the port nets, as {pin kind}
proc violators {} {
    set found {}
    foreach kind {max_slew max_capacitance} {
        utl::redirectStringBegin
        report_check_types -$kind -violators
        set text [utl::redirectStringEnd]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set iterm [find_iterm $name]
            if {$iterm eq "NULL"} { error "electrical: no pin $name" }
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            lappend found [list $iterm $kind]
        }
    }
    return $found
}

# A driver over its capacitance gets a buffer halfway to its loads, all of them where it has one, and
# every load but the nearest otherwise. A load over the slew limit gets one halfway from its driver.
proc buffer_violators {found} {
    set block [ord::get_db_block]
    set plan {}
    foreach entry $found {
        lassign $entry iterm kind
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            lassign [iterm_point $iterm] x y
            set by_distance {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
                lassign [iterm_point $load] lx ly
                lappend by_distance [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
            }
            set by_distance [lsort -integer -index 0 $by_distance]
            if {[llength $by_distance] > 1} { set by_distance [lrange $by_distance 1 end] }
            foreach pair $by_distance { dict lappend plan [$net getName] [lindex $pair 1] }
        } else {
            dict lappend plan [$net getName] $iterm
        }
    }
    dict for {name loads} $plan {
        set net [$block findNet $name]
        set loads [lsort -unique $loads]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        lassign [iterm_point $driver] x y
        set load_x 0
        set load_y 0
        foreach load $loads {
            lassign [iterm_point $load] lx ly
            incr load_x $lx
            incr load_y $ly
        }
        set count [llength $loads]
        set location [list [ord::dbu_to_microns [expr {($x + $load_x / $count) / 2}]] \
            [ord::dbu_to_microns [expr {($y + $load_y / $count) / 2}]]]
        insert_buffer -buffer_cell $::electrical_buffer -net $name -location $location -buffer_name electrical_buffer \
            -net_name electrical_buffer_net \
            -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
        puts "electrical buffer on $name for $count loads at $location"
    }
    return [dict size $plan]
}

# worst setup slack over every path group, in ns
proc worst_setup {} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    if {$worst eq {}} { error "no setup paths" }
    return $worst
}

read_scaled $::env(BUILD)/9_route.spef
set setup_before [worst_setup]
set before [violators]
foreach entry $before {
    lassign $entry iterm kind
    puts "electrical violation: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $kind"
}
puts [format "routed: setup slow %.3f ns, electrical violations %d" $setup_before [llength $before]]
set buffered 0
set rerouted 0
set after $before
set setup_after $setup_before
set changed [expr {[llength $before] || $setup_before < $eco_setup_target}]
if {$changed} {
    set snapshot [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    set buffered [buffer_violators $before]
    if {$setup_before < $eco_setup_target} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
    }
    detailed_placement
    set nets [touched_nets $snapshot [placement_snapshot]]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set rerouted [llength $nets]
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/10_slow.drc.rpt -droute_end_iter 64 -verbose 1
}
write_db $::env(BUILD)/10_slow.odb

# the result's own extraction, in a session of its own, for the hold step and the check below
set spef $::env(BUILD)/10_slow.spef
if {$changed} {
    set log $::env(BUILD)/logs/10_slow_extract.log
    if {[catch {exec env EXTRACT_DB=$::env(BUILD)/10_slow.odb EXTRACT_SPEF=$spef \
            openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} result]} {
        error "extraction failed: $result (see $log)"
    }
    read_scaled $spef
    set after [violators]
    set setup_after [worst_setup]
} else {
    file copy -force $::env(BUILD)/9_route.spef $spef
}
set drc_count 0
if {[file exists $reports/10_slow.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [read [open $reports/10_slow.drc.rpt]]]
}
set out [open $reports/10_slow.summary.txt w]
puts $out [format "slow, capacitance times %.2f: setup %.3f ns and %d electrical violations before, %d buffered nets, %d nets rerouted, router violations %d, setup %.3f ns and %d electrical violations after" \
    $::eco_capacitance_scale $setup_before [llength $before] $buffered $rerouted $drc_count $setup_after [llength $after]]
close $out
puts [read [open $reports/10_slow.summary.txt]]
