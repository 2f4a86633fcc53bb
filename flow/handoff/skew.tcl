set check handoff_skew
source checks/sta/flat_design.tcl
source checks/sta/skew_paths.tcl

# an error ends the session with the line that make reports
proc session {script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "session error: $message"
        exit 1
    }
}

set corner $::env(CORNER)
set lane_report [open $::env(LANE_REPORT) w]
set output_report [open $::env(OUTPUT_REPORT) w]
set lane_limit 0.8
set skew_limit 1.0

session { load_flat $corner func }
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc verdict {value limit} {
    return [expr {$value <= $limit ? "met" : "missed"}]
}

# lanes
# The spread compares like with like, as the lane spread check does.
puts $lane_report "data-to-clock delay, pad to capture flop, corner $corner, func mode, 5% OCV (ns)"
puts $lane_report "columns: clock edge and data transition, late and early offset"
set groups {^^ ^v v^ vv}
foreach lane {0 1 2 3} {
    session { set offsets [lane_offsets $lane] }
    set inputs [dict get $offsets inputs]
    set late [dict get $offsets late]
    set early [dict get $offsets early]

    puts $lane_report ""
    puts $lane_report "lane $lane, u_channel$lane, capture clock rx_clk$lane"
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
        lassign [lane_group_spread $offsets $group] value latest earliest
        puts $lane_report [format "spread %s: %.3f ns, %s late against %s early" $group $value [lindex $latest 1] [lindex $earliest 1]]
        if {$value > $spread} {
            set spread $value
            set worst $group
        }
    }
    set count 0
    dict for {input by_group} [dict get $offsets captures] {
        dict for {group ends} $by_group { incr count [dict size $ends] }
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
session { set outputs [output_ports] }
set host_setup 4.0
set host_hold 4.0
unset_output_delay $outputs
set_output_delay -clock out_clk -clock_fall -max $host_setup $outputs
set_output_delay -clock out_clk -clock_fall -min [expr {-$host_hold}] $outputs
set margins {}
foreach port $outputs {
    if {[catch {output_slacks $port} slacks]} {
        puts "session error: $slacks at the host"
        exit 1
    }
    lassign $slacks setup hold
    dict set margins [get_full_name $port] [dict create max $setup min $hold]
}

# skew to out_clk at the pins on the launching edge, as the output skew check measures it
constrain_output_skew $outputs

puts $output_report "output bus against out_clk at the pins, corner $corner, func mode, 5% OCV (ns)"
puts $output_report [format "%-14s %-36s %8s %8s %8s %8s" port "launched at" after before setup hold]
set skew -1
set setup_margin {}
set hold_margin {}
foreach name [lsort -dictionary [lmap port $outputs {get_full_name $port}]] {
    session { lassign [output_slacks [get_ports $name]] after before source }
    set after [expr {-$after}]
    set before [expr {-$before}]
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
