source $::env(FLOW_DIR)/common.tcl

read_db [stage_db 2_floorplan]
read_constraints $::env(SDC)

# scan flops go in before the power grid: scan_replace crashes on this kit once the grid exists
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_flop_masters} {
        incr scan
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain
    }
}
puts "scan flops: $scan, plain flops left: $plain"
if {$plain} {
    error "$plain flops have no scan equivalent"
}

write_db [stage_db 3_scan]
