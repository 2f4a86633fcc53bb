set check lane_spread
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] flat_design.tcl]
set limit [setting LANE_SPREAD_LIMIT 0.8]

# Data-to-clock delay of each lane input to each capture flop, pad to flop:
# the data path from the data pin less the capture clock's path from the
# lane clock pin. Inputs are compared like with like (same capture edge, same
# data transition), the latest offset (late data, early clock) against the
# earliest (early data, late clock), so that 5% OCV counts.
proc measure {corner mode} {
    load_flat $corner $mode
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach lane {0 1 2 3} {
        set clock rx_clk$lane
        set inputs {}
        foreach bit {0 1 2 3 4 5 6 7} { lappend inputs "lane${lane}_data\[$bit\]" }
        lappend inputs lane${lane}_frame
        set late {}
        set early {}
        set groups {}
        foreach input $inputs {
            set port [get_ports -quiet $input]
            if {![llength $port]} {
                error "no port $input"
            }
            set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 100]
            set flops {}
            foreach end $ends {
                if {![$end is_check] || [get_name [[$end target_clk_edge] clock]] ne $clock} continue
                set path [$end path]
                set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                set clock_delay [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
                set offset [ns [expr {$data - $clock_delay}]]
                set group "[[$end target_clk_edge] transition][$path edge]"
                set key [list $group $input]
                dict lappend flops $group [get_full_name [$end pin]]
                if {[$end min_max] eq "max"} {
                    if {![dict exists $late $key] || $offset > [dict get $late $key]} { dict set late $key $offset }
                } else {
                    if {![dict exists $early $key] || $offset < [dict get $early $key]} { dict set early $key $offset }
                }
            }
            if {![dict size $flops]} {
                error "$input reaches no flop clocked by $clock"
            }
            dict set groups $input [lsort [dict keys $flops]]
        }

        # every input must meet the same capture edges with both transitions
        set reference [dict get $groups [lindex $inputs 0]]
        foreach input $inputs {
            if {[dict get $groups $input] ne $reference} {
                error "lane $lane: $input is captured on {[dict get $groups $input]}, [lindex $inputs 0] on {$reference}"
            }
        }
        set spread -1
        foreach group $reference {
            set latest {}
            set earliest {}
            foreach input $inputs {
                set key [list $group $input]
                if {![dict exists $late $key] || ![dict exists $early $key]} {
                    error "lane $lane: $input lacks setup or hold paths for $group"
                }
                if {$latest eq "" || [dict get $late $key] > [lindex $latest 0]} { set latest [list [dict get $late $key] $input] }
                if {$earliest eq "" || [dict get $early $key] < [lindex $earliest 0]} { set earliest [list [dict get $early $key] $input] }
            }
            set value [expr {[lindex $latest 0] - [lindex $earliest 0]}]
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
