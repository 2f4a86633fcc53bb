# worst and total slack of each clock, setup at slow, hold at fast and slow
proc write_slack_summary {out} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {scene delay} {slow max fast min slow min} {
            set worst none
            set total 0.0
            foreach end [find_timing_paths -path_group $name -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            puts $out [format "%-9s %-5s %-4s worst %8.3f ns  total %9.3f ns" $name $kind $scene $worst $total]
        }
    }
}

# cells without fill and decap, macros, and their share of the core
proc write_area_summary {out} {
    lassign [area_figures] cells buffers cell_area macro_area core_area_um2
    puts $out [format "cells %d  cell area %.0f um2  macro area %.0f um2  core %.0f um2  utilization %.1f%%" \
        $cells $cell_area $macro_area $core_area_um2 [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]
}
