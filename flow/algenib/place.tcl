source $::env(FLOW_DIR)/common.tcl

read_db [stage_db 2_floorplan]
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set block [ord::get_db_block]

global_placement -density $place_density -skip_io -timing_driven

# scan chains, stitched by location
proc pin_of {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
    return $iterm
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour from the scan input's pad. A synchronizer's first stage never
# ends a chain, so its metastable output cannot reach a scan output.
proc stitch {flops from_pin to_iterm scan_enable} {
    lassign [centre [$from_pin getInst]] x y
    set left $flops
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [centre [lindex $left $i]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} { set best $i; set best_distance $distance }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        lassign [centre $inst] x y
    }
    set order [follow_synchronizers $order]
    if {[string match *.stage1 [[lindex $order end] getName]]} {
        error "chain from [[$from_pin getInst] getName] would end on [[lindex $order end] getName]"
    }
    set previous [net_of $from_pin]
    foreach inst $order {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q]]
    }
    $to_iterm disconnect
    $to_iterm connect $previous
    puts "chain from [[$from_pin getInst] getName]: [llength $order] flops, ending at [[lindex $order end] getName]"
}

set ring_clock [[pin_of u_pad_ring_clk.u_cell p2c] getNet]
set scan_enable [[pin_of u_pad_scan_en.u_cell p2c] getNet]

# the clock net ahead of any clock gates, so that a gated ring_clk bank joins the ring chain
proc ungated_net {net} {
    while {1} {
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            return $net
        }
        set net [[$gate findITerm CLK] getNet]
    }
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[ungated_net [[$inst findITerm CLK] getNet]] eq $ring_clock} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# top core chain: scan_in[8] to scan_out[8]; tx_clk registers shift on core_clk
stitch $core_flops [pin_of u_pad_scan_in8.u_cell p2c] [pin_of u_pad_scan_out8.u_cell c2p] $scan_enable

# top share of the ring chain: scan_in[9], then u_channel0 to u_channel3 as the netlist joins them
stitch $ring_flops [pin_of u_pad_scan_in9.u_cell p2c] [pin_of u_channel0 {scan_in[2]}] $scan_enable

# Tie cells are made only once the loads are placed, so that detailed placement
# puts them on rows: beside the fixed output registers and in the halo over the
# FIFO's pins they would stand where no rail reaches them.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} { odb::dbInst_destroy $inst }
}
source $::env(FLOW_DIR)/spare_cells.tcl
set spares [place_spare_cells]

source $::env(FLOW_DIR)/tie_share.tcl
share_ties sg13g2_tiehi L_HI $tie_fanout $tie_square
share_ties sg13g2_tielo L_LO $tie_fanout $tie_square
protect_spare_cells $spares

# The partitions' link outputs drive up to 2 mm of top wire, and their views
# give those pins no slew limit, so long wires get repeaters every 400 um.
estimate_parasitics -placement
repair_design -max_wire_length 400
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp -skip_buffering
}
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(BUILD)/reports/grid_place_$net.rpt
}

estimate_parasitics -placement
write_db [stage_db 3_place]
write_def $::env(BUILD)/3_place.def

report_design_area
