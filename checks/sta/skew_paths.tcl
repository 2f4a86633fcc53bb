# lane offsets
# The offset of an input is its data path from the pin less the capture
# clock's path from the lane clock pin, pad to capture flop: the latest over
# setup paths and the earliest over hold paths, for each capture edge and data
# transition (^^, ^v, v^, vv), so that a spread compares like with like.
proc lane_offsets {lane} {
    set clock rx_clk$lane
    set inputs {}
    foreach bit {0 1 2 3 4 5 6 7} { lappend inputs "lane${lane}_data\[$bit\]" }
    lappend inputs lane${lane}_frame
    set late {}
    set early {}
    set captures {}
    foreach input $inputs {
        set port [get_ports -quiet $input]
        if {![llength $port]} {
            error "no port $input"
        }
        foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 100] {
            if {![$end is_check] || [get_name [[$end target_clk_edge] clock]] ne $clock} continue
            set path [$end path]
            set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            set clock_delay [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
            set offset [ns [expr {$data - $clock_delay}]]
            set group "[[$end target_clk_edge] transition][$path edge]"
            set key [list $group $input]
            dict set captures $input $group [get_full_name [$end pin]] 1
            if {[$end min_max] eq "max"} {
                if {![dict exists $late $key] || $offset > [dict get $late $key]} { dict set late $key $offset }
            } else {
                if {![dict exists $early $key] || $offset < [dict get $early $key]} { dict set early $key $offset }
            }
        }
    }
    return [dict create lane $lane inputs $inputs late $late early $early captures $captures]
}

# latest late offset against earliest early offset of one group, each with its input
proc lane_group_spread {offsets group} {
    set late [dict get $offsets late]
    set early [dict get $offsets early]
    set latest {}
    set earliest {}
    foreach input [dict get $offsets inputs] {
        set key [list $group $input]
        if {![dict exists $late $key] || ![dict exists $early $key]} {
            error "lane [dict get $offsets lane]: $input lacks setup or hold paths for $group"
        }
        if {$latest eq "" || [dict get $late $key] > [lindex $latest 0]} { set latest [list [dict get $late $key] $input] }
        if {$earliest eq "" || [dict get $early $key] < [lindex $earliest 0]} { set earliest [list [dict get $early $key] $input] }
    }
    return [list [expr {[lindex $latest 0] - [lindex $earliest 0]}] $latest $earliest]
}

# output bus
proc output_ports {} {
    set outputs [get_ports -quiet {out_data[*] out_valid}]
    if {[llength $outputs] != 17} {
        error "found [llength $outputs] of the 17 output ports"
    }
    return $outputs
}

# Data and valid leave their registers on tx_clk and the forwarded clock
# leaves through its matched delay, both from one tx_clk edge. Each output is
# checked against the rising edge of out_clk at the pins, on that same edge
# (setup multicycle 0, hold -1), with no uncertainty, so that the setup slack
# is minus the late skew and the hold slack minus the early skew, with credit
# for the clock path they share.
proc constrain_output_skew {outputs} {
    set_clock_uncertainty 0 [get_clocks {tx_clk out_clk}]
    unset_output_delay $outputs
    set_output_delay -clock out_clk -max 0 $outputs
    set_output_delay -clock out_clk -min 0 $outputs
    set_multicycle_path -setup 0 -to $outputs
    set_multicycle_path -hold -1 -to $outputs
}

# setup and hold slack at an output port, and the pin that launched its worst path
proc output_slacks {port} {
    set slacks {}
    foreach delay {max min} {
        set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
        if {$end eq "" || ![$end is_output_delay]} {
            error "no $delay path to [get_full_name $port]"
        }
        set source [get_full_name [[[$end path] start_path] pin]]
        lappend slacks [ns [$end slack]]
    }
    return [list {*}$slacks $source]
}
