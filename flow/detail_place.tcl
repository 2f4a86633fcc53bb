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
    if {[remove_rebuffer_chains]} {
        repair_timing -setup -skip_last_gasp -skip_buffering
    }
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_db 6_place]
