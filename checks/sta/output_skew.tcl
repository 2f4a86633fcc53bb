set check output_skew
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] flat_design.tcl]
source [file join [file dirname $check_script] skew_paths.tcl]
set limit [setting OUTPUT_SKEW_LIMIT 1.0]

# skew to out_clk at the pins, with 5% OCV
proc measure {corner mode} {
    load_flat $corner $mode
    set outputs [output_ports]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    constrain_output_skew $outputs

    set skew -1
    foreach port $outputs {
        set name [get_full_name $port]
        lassign [output_slacks $port] setup hold source
        set late [expr {-$setup}]
        set early [expr {-$hold}]
        puts [format "%-13s from %s: data after out_clk %.3f ns, before it %.3f ns" $name $source $late $early]
        foreach item [list $late $early] {
            if {$item > $skew} {
                set skew $item
                set worst $name
            }
        }
    }
    puts [format "figure skew_ns %.3f %s" $skew $worst]
}

proc judge {results} {
    global limit
    set faults {}
    dict for {session figures} $results {
        set found 0
        foreach figure $figures {
            if {[lindex $figure 0] ne "skew_ns"} continue
            lassign $figure - value port
            set found 1
            if {$value > $limit} {
                lappend faults [format "skew %.3f ns at %s (%s), limit %.3f" $value [lindex $session 0] $port $limit]
            }
        }
        if {!$found} {
            lappend faults "no skew figure at [lindex $session 0]"
        }
    }
    return $faults
}

run_check {{slow func} {fast func}}
