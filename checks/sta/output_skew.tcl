set check output_skew
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] flat_design.tcl]
set limit [setting OUTPUT_SKEW_LIMIT 1.0]

# Data and valid leave their registers on tx_clk and the forwarded clock
# leaves through its matched delay, both from one tx_clk edge. Each output
# is checked against the rising edge of out_clk at the pins, on that same
# edge (setup multicycle 0, hold -1), with no uncertainty and 5% OCV, so
# that the setup slack is minus the late skew and the hold slack minus the
# early skew, with credit for the clock path they share.
proc measure {corner mode} {
    load_flat $corner $mode
    set outputs [get_ports -quiet {out_data[*] out_valid}]
    if {[llength $outputs] != 17} {
        error "found [llength $outputs] of the 17 output ports"
    }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_clock_uncertainty 0 [get_clocks {tx_clk out_clk}]
    unset_output_delay $outputs
    set_output_delay -clock out_clk -max 0 $outputs
    set_output_delay -clock out_clk -min 0 $outputs
    set_multicycle_path -setup 0 -to $outputs
    set_multicycle_path -hold -1 -to $outputs

    set skew -1
    foreach port $outputs {
        set name [get_full_name $port]
        set value {}
        foreach delay {max min} {
            set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
            if {$end eq "" || ![$end is_output_delay]} {
                error "no $delay path to $name"
            }
            set source [get_full_name [[[$end path] start_path] pin]]
            lappend value [expr {-[ns [$end slack]]}]
        }
        lassign $value late early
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
