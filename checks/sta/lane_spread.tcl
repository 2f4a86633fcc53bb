set check lane_spread
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] flat_design.tcl]
source [file join [file dirname $check_script] skew_paths.tcl]
set limit [setting LANE_SPREAD_LIMIT 0.8]

# Each lane's spread is its latest offset (late data, early clock) against
# its earliest (early data, late clock), so that 5% OCV counts.
proc measure {corner mode} {
    load_flat $corner $mode
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach lane {0 1 2 3} {
        set clock rx_clk$lane
        set offsets [lane_offsets $lane]
        set inputs [dict get $offsets inputs]
        set captures [dict get $offsets captures]
        foreach input $inputs {
            if {![dict exists $captures $input]} {
                error "$input reaches no flop clocked by $clock"
            }
        }

        # every input must meet the same capture edges with both transitions
        set reference [lsort [dict keys [dict get $captures [lindex $inputs 0]]]]
        foreach input $inputs {
            set groups [lsort [dict keys [dict get $captures $input]]]
            if {$groups ne $reference} {
                error "lane $lane: $input is captured on {$groups}, [lindex $inputs 0] on {$reference}"
            }
        }
        set spread -1
        foreach group $reference {
            lassign [lane_group_spread $offsets $group] value latest earliest
            puts [format "lane %d %s: clock edge %s data %s, offsets %.3f (%s, late) to %.3f (%s, early), spread %.3f ns" \
                $lane u_channel$lane [string index $group 0] [string index $group 1] \
                [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $value]
            if {$value > $spread} {
                set spread $value
                set worst "clock edge [string index $group 0] data [string index $group 1], [lindex $latest 1] late against [lindex $earliest 1] early"
            }
        }
        puts [format "figure spread_ns %d u_channel%d %.3f %s" $lane $lane $spread $worst]
    }
}

proc judge {results} {
    global limit
    set faults {}
    dict for {session figures} $results {
        set lanes {}
        foreach figure $figures {
            if {[lindex $figure 0] ne "spread_ns"} continue
            lassign $figure - lane instance value
            lappend lanes $lane
            if {$value > $limit} {
                lappend faults [format "lane %d (%s) spread %.3f ns at %s, limit %.3f" $lane $instance $value [lindex $session 0] $limit]
            }
        }
        if {[lsort $lanes] ne {0 1 2 3}} {
            lappend faults "[lindex $session 0]: spread measured for lanes {$lanes} only"
        }
    }
    return $faults
}

run_check {{slow func} {fast func}}
