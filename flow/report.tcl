source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
read_db [stage_db $stage]
read_constraints $::env(SDC)
layer_rc
estimate_parasitics -placement
set reports $::env(BUILD)/reports
file mkdir $reports

# timing at the slow corner, clocks ideal before the tree
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$stage.hold.txt

set summary $reports/$stage.summary.txt
set out [open $summary w]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] all] {
    set slack none
    set total 0.0
    set selection [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set ends [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} { set slack $value }
        if {$value < 0} { set total [expr {$total + $value}] }
    }
    if {$slack eq "none"} {
        puts $out [format "%-10s no paths" $group]
    } else {
        puts $out [format "%-10s WNS %8.3f ns  TNS %10.3f ns  endpoints %d" $group $slack $total [llength $ends]]
    }
}

lassign [area_figures] cells buffers cell_area macro_area core_area
puts $out [format "cells %d  cell area %.0f um2  macro area %.0f um2  core %.0f um2  utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out
puts [read [open $summary]]
