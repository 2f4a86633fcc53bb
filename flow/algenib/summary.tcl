proc write_slack_summary {out corner} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach delay [expr {$corner eq "slow" ? {max min} : {min}}] {
            set worst none
            set total 0.0
            foreach end [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            puts $out [format "%-9s %-5s %-4s worst %8.3f ns  total %9.3f ns" $name $kind $corner $worst $total]
        }
    }
}

# internal clock latency of a partition pin, {min max} over its registers, from the file beside its view
proc view_latency {view pin} {
    set name [file rootname $view].latency
    if {![file exists $name]} { error "no register latency beside $view" }
    set file [open $name]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
        lassign $line port low high count
        if {$port eq $pin} {
            if {![string is double -strict $low] || ![string is double -strict $high] || $count < 1} {
                error "$name gives $pin no register latency"
            }
            return [list $low $high]
        }
    }
    error "$name has no pin $pin"
}

# Clock arrival from the pad at every sink of each clock, a partition's internal latency from its view added.
# The spread compares late arrivals; with derates, the earliest sink is taken early.
proc write_clock_summary {out corner} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -rise_clock $name -clock_pins] {
            if {$name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} { lappend pins $pin }
        }
        if {![llength $pins]} continue
        set low inf
        set high -inf
        set early_low inf
        foreach pin $pins {
            set internal {0 0}
            set view $::partition_dir/[get_property [get_cells -of_objects $pin] ref_name]_$corner.lib
            if {[file exists $view]} {
                set internal [view_latency $view [get_property $pin lib_pin_name]]
            }
            set late [get_property $pin arrival_max_rise]
            set low [expr {min($low, $late + [lindex $internal 0])}]
            set high [expr {max($high, $late + [lindex $internal 1])}]
            set early_low [expr {min($early_low, [get_property $pin arrival_min_rise] + [lindex $internal 0])}]
        }
        puts $out [format "%-9s clock %-4s sinks %4d  insertion %.3f ns  spread %.3f ns  with derates %.3f ns" \
            $name $corner [llength $pins] $high [expr {$high - $low}] [expr {$high - $early_low}]]
    }
}

# standard cells without fill and decap; partitions and SRAMs as macros; pads apart
proc write_area_summary {out} {
    lassign [area_figures] cells buffers cell_area macro_area core_area_um2
    puts $out [format "cells %d (buffers and delay cells %d)  cell area %.0f um2  macro area %.0f um2  core %.0f um2  utilization %.1f%%" \
        $cells $buffers $cell_area $macro_area $core_area_um2 [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]
}
