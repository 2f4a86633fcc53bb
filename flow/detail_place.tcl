source $::env(FLOW_DIR)/common.tcl

read_db [stage_db 5_gplace]
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal Metal2-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
if {[info exists ::env(REPAIR_TIMING)] && $::env(REPAIR_TIMING) eq "1"} {
    repair_timing -setup -skip_last_gasp

    # repair_timing strings rebuffer cells along side paths and then misses on them: strip chains of
    # three or more and repair again by sizing only
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set run [list [$inst getName]]
        set driver [$inst findITerm A]
        while {1} {
            set net [$driver getNet]
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "" || ![string match rebuffer* [$source getName]]} break
            lappend run [$source getName]
            set driver [$source findITerm A]
        }
        if {[llength $run] >= 3} { lappend chained {*}$run }
    }
    set chained [lsort -unique $chained]
    puts "rebuffer cells in chains: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -skip_last_gasp -skip_buffering
    }
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_db 6_place]
