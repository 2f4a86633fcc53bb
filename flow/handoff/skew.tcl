set check handoff_skew
source checks/sta/flat_design.tcl

set corner $::env(CORNER)
set lane_report [open $::env(LANE_REPORT) w]
set output_report [open $::env(OUTPUT_REPORT) w]
set lane_limit 0.8
set skew_limit 1.0

if {[catch {load_flat $corner func} message]} {
    puts "session error: $message"
    exit 1
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc verdict {value limit} {
    return [expr {$value <= $limit ? "met" : "missed"}]
}

# lanes
# The offset of an input is its data path from the pin less the capture
# clock's path from the lane clock pin, late (setup paths) and early (hold
# paths), for each capture edge and data transition. The spread compares like
# with like, as the lane spread check does.
puts $lane_report "data-to-clock delay, pad to capture flop, corner $corner, func mode, 5% OCV (ns)"
puts $lane_report "columns: clock edge and data transition, late and early offset"
set groups {^^ ^v v^ vv}
foreach lane {0 1 2 3} {
    set clock rx_clk$lane
    set inputs {}
    foreach bit {0 1 2 3 4 5 6 7} { lappend inputs "lane${lane}_data\[$bit\]" }
    lappend inputs lane${lane}_frame
    set late {}
    set early {}
    set flops {}
    foreach input $inputs {
        set port [get_ports -quiet $input]
        if {![llength $port]} {
            puts "session error: no port $input"
            exit 1
        }
        foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 100] {
            if {![$end is_check] || [get_name [[$end target_clk_edge] clock]] ne $clock} continue
            set path [$end path]
            set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            set clock_delay [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
            set offset [ns [expr {$data - $clock_delay}]]
            set edge [string map {rise ^ fall v} [[$end target_clk_edge] transition]]
            set key [list "$edge[string map {rise ^ fall v} [$path edge]]" $input]
            dict set flops [lindex $key 0] $input [get_full_name [$end pin]] 1
            if {[$end min_max] eq "max"} {
                if {![dict exists $late $key] || $offset > [dict get $late $key]} { dict set late $key $offset }
            } else {
                if {![dict exists $early $key] || $offset < [dict get $early $key]} { dict set early $key $offset }
            }
        }
    }

    puts $lane_report ""
    puts $lane_report "lane $lane, u_channel$lane, capture clock $clock"
    set header [format "%-16s" input]
    foreach group $groups { append header [format " %8s %8s" "$group late" "$group early"] }
    puts $lane_report $header
    foreach input $inputs {
        set row [format "%-16s" $input]
        foreach group $groups {
            foreach table [list $late $early] {
                set key [list $group $input]
                if {![dict exists $table $key]} {
                    puts "session error: lane $lane: $input has no path for clock edge and data [string map {^ rise v fall} $group]"
                    exit 1
                }
                append row [format " %8.3f" [dict get $table $key]]
            }
        }
        puts $lane_report $row
    }

    set spread -1
    foreach group $groups {
        set latest {}
        set earliest {}
        foreach input $inputs {
            set key [list $group $input]
            if {$latest eq "" || [dict get $late $key] > [lindex $latest 0]} { set latest [list [dict get $late $key] $input] }
            if {$earliest eq "" || [dict get $early $key] < [lindex $earliest 0]} { set earliest [list [dict get $early $key] $input] }
        }
        set value [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        puts $lane_report [format "spread %s: %.3f ns, %s late against %s early" $group $value [lindex $latest 1] [lindex $earliest 1]]
        if {$value > $spread} {
            set spread $value
            set worst $group
        }
    }
    set count 0
    dict for {group by_input} $flops {
        dict for {input ends} $by_input { incr count [dict size $ends] }
    }
    puts $lane_report [format "capture endpoints: %d" $count]
    puts $lane_report [format "lane %d u_channel%d %s: spread %.3f ns (%s), limit %.3f ns, %s" \
        $lane $lane $corner $spread $worst $lane_limit [verdict $spread $lane_limit]]
    puts [format "lane %d u_channel%d %s: spread %.3f ns" $lane $lane $corner $spread]
}
close $lane_report

# output bus
# The host captures on the falling edge of out_clk and needs 4 ns of setup and
# 4 ns of hold at the pins. The margins keep the constraints' uncertainty.
set outputs [get_ports -quiet {out_data[*] out_valid}]
if {[llength $outputs] != 17} {
    puts "session error: found [llength $outputs] of the 17 output ports"
    exit 1
}
set host_setup 4.0
set host_hold 4.0
unset_output_delay $outputs
set_output_delay -clock out_clk -clock_fall -max $host_setup $outputs
set_output_delay -clock out_clk -clock_fall -min [expr {-$host_hold}] $outputs
set margins {}
foreach port $outputs {
    foreach delay {max min} {
        set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
        if {$end eq "" || ![$end is_output_delay]} {
            puts "session error: no $delay path to [get_full_name $port] at the host"
            exit 1
        }
        dict set margins [get_full_name $port] $delay [ns [$end slack]]
    }
}

# skew to out_clk at the pins on the launching edge, as the output skew check measures it
set_clock_uncertainty 0 [get_clocks {tx_clk out_clk}]
unset_output_delay $outputs
set_output_delay -clock out_clk -max 0 $outputs
set_output_delay -clock out_clk -min 0 $outputs
set_multicycle_path -setup 0 -to $outputs
set_multicycle_path -hold -1 -to $outputs

puts $output_report "output bus against out_clk at the pins, corner $corner, func mode, 5% OCV (ns)"
puts $output_report [format "%-14s %-36s %8s %8s %8s %8s" port "launched at" after before setup hold]
set skew -1
set setup_margin {}
set hold_margin {}
foreach name [lsort -dictionary [lmap port $outputs {get_full_name $port}]] {
    set port [get_ports $name]
    set value {}
    foreach delay {max min} {
        set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
        if {$end eq "" || ![$end is_output_delay]} {
            puts "session error: no $delay path to $name"
            exit 1
        }
        set source [get_full_name [[[$end path] start_path] pin]]
        lappend value [expr {-[ns [$end slack]]}]
    }
    lassign $value after before
    set setup [dict get $margins $name max]
    set hold [dict get $margins $name min]
    puts $output_report [format "%-14s %-36s %8.3f %8.3f %8.3f %8.3f" $name $source $after $before $setup $hold]
    foreach item [list $after $before] {
        if {$item > $skew} {
            set skew $item
            set worst $name
        }
    }
    if {$setup_margin eq "" || $setup < [lindex $setup_margin 0]} { set setup_margin [list $setup $name] }
    if {$hold_margin eq "" || $hold < [lindex $hold_margin 0]} { set hold_margin [list $hold $name] }
}
puts $output_report ""
puts $output_report "after: data later than out_clk; before: data earlier than out_clk"
puts $output_report [format "host at the falling edge of out_clk: setup %.1f ns, hold %.1f ns" $host_setup $host_hold]
puts $output_report [format "skew %s: %.3f ns (%s), limit %.3f ns, %s" $corner $skew $worst $skew_limit [verdict $skew $skew_limit]]
puts $output_report [format "host setup margin %s: %.3f ns (%s)" $corner {*}$setup_margin]
puts $output_report [format "host hold margin %s: %.3f ns (%s)" $corner {*}$hold_margin]
close $output_report
puts [format "output %s: skew %.3f ns, setup margin %.3f ns, hold margin %.3f ns" $corner $skew [lindex $setup_margin 0] [lindex $hold_margin 0]]
puts "session done"
