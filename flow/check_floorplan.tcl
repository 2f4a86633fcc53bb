set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $::env(SETTINGS)

# the plan's floorplan and scan targets for beam_channel
#
# The plan puts a partition at about 60% when the chip core is sized for 52%. With the height recomputed
# from the first synthesis the top centre stays sparse and the partitions come to about 66%, so the band
# runs to 70%, where the partition still has room for the clock trees and repair.
set plan {
    die {1210 826.1}
    utilization {55 70}
    capture_band 40
    pin_band 40
    halo 10
    pulse_buffer {RM_IHPSG13_2P_512x16_c2_bm_bist MX north}
    template_store {RM_IHPSG13_1P_256x64_c2_bm_bist R0 south}
    lane_pitch 80
    lane_order {lane_data[0] lane_data[1] lane_data[2] lane_data[3] lane_clk lane_data[4] lane_data[5] lane_data[6] lane_data[7] lane_frame}
    clock_pin core_clk
    chains {{scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] lane_clk} {scan_in[2] scan_out[2] ring_clk}}
    signal_layers {Metal1 Metal5}
    supply_layer TopMetal1
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# outline
set die [$block getDieArea]
lassign [dict get $plan die] width height
result outline [expr {abs([um [$die dx]] - $width) < 0.01 && abs([um [$die dy]] - $height) < 0.01}] \
    "[um [$die dx]] x [um [$die dy]] um, plan $width x $height"

# utilization: cells and macros over the core, the plan's definition
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
lassign [dict get $plan utilization] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%%, plan %s to %s%%" $utilization $low $high]
lassign $utilization_range low_set high_set
result utilization_settings [expr {$low_set >= $low - 5 && $high_set <= $high + 10}] \
    "settings allow $low_set to $high_set%"

# macros: master, orientation, the side their pins face, bands and keep-outs
set halo [dict get $plan halo]
result halo_settings [expr {$macro_halo >= $halo}] "settings halo $macro_halo um, plan at least $halo um"
foreach role {pulse_buffer template_store} {
    lassign [dict get $plan $role] master orient facing
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        result "$role placement" 0 "[llength $found] instances of $master"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    result "$role orientation" [expr {[$inst getOrient] eq $orient && [set ${role}_orient] eq $orient}] \
        "[$inst getName] is [$inst getOrient], settings [set ${role}_orient], plan $orient"

    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            lappend pin_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set north [llength [lmap y $pin_y { if {$y > $middle} { set y } else continue }]]
    set side [expr {$north == [llength $pin_y] ? "north" : ($north == 0 ? "south" : "both")}]
    result "$role pins" [expr {$side eq $facing}] "signal pins face $side, plan $facing"

    if {$role eq "pulse_buffer"} {
        set band [dict get $plan capture_band]
        result "$role band" [expr {[um [$box yMin]] - [um [$die yMin]] >= $band}] \
            "[format %.2f [expr {[um [$box yMin]] - [um [$die yMin]]}]] um above the south edge, plan at least $band um"
    } else {
        set band [dict get $plan pin_band]
        result "$role band" [expr {[um [$die yMax]] - [um [$box yMax]] >= $band}] \
            "[format %.2f [expr {[um [$die yMax]] - [um [$box yMax]]}]] um below the north edge, plan at least $band um"
    }

    set margin [ord::microns_to_dbu $halo]
    set intruders {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
        set b [$other getBBox]
        if {[$b xMax] > [$box xMin] - $margin && [$b xMin] < [$box xMax] + $margin &&
            [$b yMax] > [$box yMin] - $margin && [$b yMin] < [$box yMax] + $margin} {
            lappend intruders [$other getName]
        }
    }
    result "$role keep-out" [expr {![llength $intruders]}] \
        "[llength $intruders] cells within $halo um [lrange $intruders 0 2]"
}

# pins: lane pins south in pad order at the pad pitch and centred, all others north, core_clk in the middle
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set lane_order [dict get $plan lane_order]
set pitch [dict get $plan lane_pitch]
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set misplaced {}
set index 0
foreach name $lane_order {
    set expected [expr {$middle + ($index - ([llength $lane_order] - 1) / 2.0) * $pitch}]
    lassign [pin_box $name] x y
    if {$x eq "" || abs($x - $expected) > 0.5 || abs($y - [um [$die yMin]]) > 1.0} {
        lappend misplaced "$name at $x $y, expected $expected"
    }
    incr index
}
result "lane pins" [expr {![llength $misplaced] && $lane_pin_order eq $lane_order}] \
    "[llength $lane_order] on the south edge at $pitch um in pad order; [lrange $misplaced 0 2]"

set wrong_side {}
set wrong_layer {}
lassign [dict get $plan signal_layers] bottom top
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_box $name] x y layer
    if {$layer eq "" || [layer_number $layer] < [layer_number $bottom] || [layer_number $layer] > [layer_number $top]} {
        lappend wrong_layer "$name on $layer"
    }
    if {$name in $lane_order} continue
    if {$y eq "" || abs($y - [um [$die yMax]]) > 1.0} { lappend wrong_side $name }
}
result "north pins" [expr {![llength $wrong_side]}] "pins off the north edge: [lrange $wrong_side 0 4]"
result "pin layers" [expr {![llength $wrong_layer]}] "pins outside $bottom to $top: [lrange $wrong_layer 0 4]"

# every pin shape inside the die, since a pin centred on the edge is half outside it
set outside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                lappend outside [$bterm getName]
            }
        }
    }
}
result "pins inside" [expr {![llength $outside]}] "pin shapes outside the die: [llength $outside] [lrange $outside 0 4]"
lassign [pin_box [dict get $plan clock_pin]] x y
result "clock pin" [expr {$x ne "" && abs($x - $middle) <= 1.0 && abs($y - [um [$die yMax]]) <= 1.0}] \
    "[dict get $plan clock_pin] at $x $y, plan the middle of the north edge"

# routing layers: signals on Metal1 to Metal5, the grid's pins on TopMetal1
result "signal layers" [expr {$min_signal_layer eq $bottom && $max_signal_layer eq $top}] \
    "settings $min_signal_layer to $max_signal_layer, plan $bottom to $top"
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top]} {
            lappend high_wires [$net getName]
            break
        }
    }
}
result "signal wires" [expr {![llength $high_wires]}] "nets above $top: [lrange $high_wires 0 4]"
set supply_layer [dict get $plan supply_layer]
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
}
set supply_pins [lsort -unique $supply_pins]
result "supply pins" [expr {$supply_pins eq $supply_layer && $supply_pin_layer eq $supply_layer}] \
    "on $supply_pins, settings $supply_pin_layer, plan $supply_layer"

# scan chains: walk each from its scan_out back to its scan_in and check every flop's clock
source [file join [file dirname [info script]] scan_clock.tcl]
set chained {}
set plan_chains [dict get $plan chains]
result "chain settings" [expr {[lmap chain $scan_chains {list {*}$chain}] eq [lmap chain $plan_chains {list {*}$chain}]}] "[llength $scan_chains] chains set, plan [llength $plan_chains]"
foreach chain $plan_chains {
    lassign $chain scan_in scan_out clock
    set start_net [[$block findBTerm $scan_in] getNet]
    set net [[$block findBTerm $scan_out] getNet]
    set flops {}
    set foreign {}
    set broken ""
    while {$net ne $start_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { set broken "[$net getName] has no driver"; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {$master ni $scan_flop_masters} { set broken "[$inst getName] ($master) is not a scan flop"; break }
        if {[dict exists $chained [$inst getName]]} { set broken "[$inst getName] is in two chains"; break }
        dict set chained [$inst getName] 1
        lappend flops $inst
        if {[lindex [clock_root [$inst findITerm CLK]] 0] ne $clock} { lappend foreign [$inst getName] }
        if {[[$inst findITerm SCE] getNet] ne [[$block findBTerm $scan_enable] getNet]} {
            set broken "[$inst getName] has no scan enable"; break
        }
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} { set broken "[$inst getName] has no scan input"; break }
    }
    set last [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}]
    result "chain $scan_in" [expr {$broken eq "" && [llength $flops] && ![llength $foreign] && ![regexp {\.stage1$} $last]}] \
        "[llength $flops] flops on $clock to $scan_out, last $last; [llength $foreign] on other clocks [lrange $foreign 0 2] $broken"
}
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flop_masters && ![dict exists $chained [$inst getName]]} { incr loose }
}
result "chain count" [expr {!$loose}] "[dict size $chained] flops in [llength $plan_chains] chains, $loose outside any"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
