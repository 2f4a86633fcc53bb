source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

# Corners are timed one at a time: slow first, as common.tcl read it, then fast. With both loaded in one
# session, tx_clk and out_clk take the slow corner's latency up to the divider at the fast one too, and
# hold repair then pads paths that are not short.
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macro_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
lappend fast_libs $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $partition_dir/beam_channel_fast.lib

read_db [stage_db 3_place]
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
set core [$block getCoreArea]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

proc instance_of {pin} {
    return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

proc iterm_of {pin} {
    return [[instance_of $pin] findITerm [get_property $pin lib_pin_name]]
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc location_of {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the net that a clock pad drives into the core
proc pad_net {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "no pad on port $port"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc insert {net loads master location name} {
    set net_option [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
    set inst [insert_buffer -buffer_cell $master {*}$net_option -load_pins [lmap iterm $loads {pin_of $iterm}] \
        -location $location -buffer_name $name -net_name ${name}_net]
    return [[ord::get_db_block] findInst [get_full_name $inst]]
}

proc rise_arrival {iterm} {
    return [get_property [pin_of $iterm] arrival_max_rise]
}

source $::env(FLOW_DIR)/algenib/summary.tcl

# scan enable and test mode trees
#
# The functional constraints hold scan_en and test_mode at 0, so repair left their nets alone: scan_en's pad
# with a load on every scan flop, and test_mode's with the clock gates, the tx_clk mux and the four
# partitions (8.5 ns of slew at sign-off). Lift the case analysis for one repair, which builds the trees;
# the constraints are read again after the clock tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# core_clk
#
# An H-tree in the north strip carries the clock from the pad at the north centre to the partitions' pins in
# the middle of their north edges, over equal lengths. Each branch runs from the middle of its group to the
# middle of each half, with repeaters at most trunk_spacing apart and one buffer right above each pin.
set core_net [pad_net [get_full_name [get_property [get_clocks core_clk] sources]]]
set trunk_buffer sg13g2_buf_8
set trunk_pin_buffer sg13g2_buf_16
set trunk_spacing 400
set trunk_y [expr {$core_y1 - $north_strip_height / 2.0}]
set trunk_pin_y [expr {$core_y1 - $north_strip_height + $macro_halo + $row_height / 2.0}]
set trunk_buffers {}

proc chain {net loads from to master name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_spacing)))}]
    for {set k $count} {$k >= 1} {incr k -1} {
        set point [list [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]]
        set inst [insert $net $loads $master $point ${name}_$k]
        lappend ::trunk_buffers $inst
        set loads [list [$inst findITerm A]]
        set master $::trunk_buffer
    }
    return $loads
}

proc htree {net pins from name} {
    if {[llength $pins] == 1} {
        set to [list [lindex [location_of [lindex $pins 0]] 0] $::trunk_pin_y]
        return [chain $net $pins $from $to $::trunk_pin_buffer $name]
    }
    set pins [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] < [lindex [location_of $b] 0] ? -1 : 1}}}} $pins]
    set xs [lmap pin $pins {lindex [location_of $pin] 0}]
    set to [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] $::trunk_y]
    set half [expr {[llength $pins] / 2}]
    set loads [concat [htree $net [lrange $pins 0 $half-1] $to ${name}_0] [htree $net [lrange $pins $half end] $to ${name}_1]]
    return [chain $net $loads $from $to $::trunk_buffer $name]
}

set partition_pins {}
set top_sinks {}
foreach iterm [loads_of $core_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend partition_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
set pad_point [list [lindex [location_of [driver_of $core_net]] 0] $trunk_y]
set trunk_inputs [htree $core_net $partition_pins $pad_point clock_trunk]
puts "clock trunk: [llength $trunk_buffers] buffers to [llength $partition_pins] partition pins"

# The top's own registers and the FIFO hang on one tap beside the pad, and the tree builder works below it.
# The tap is of a master outside the tree builder's list, which takes a net that a listed buffer drives as
# built already and passes it over (CTS-0105).
set top_tap [insert $core_net $top_sinks $trunk_pin_buffer $pad_point clock_top]
set top_net [[$top_tap findITerm X] getNet]

# Macro clock pins and the tx_clk mux's bypass input leave the tree builder's nets, so that it neither puts
# them on a separate tree nor passes them over, and go onto leaves of the register tree afterwards.
set tx_clock_pin [get_property [get_clocks tx_clk] sources]
set tx_net [[iterm_of $tx_clock_pin] getNet]
set tx_mux [[iterm_of $tx_clock_pin] getInst]
set detached {}
foreach net [list $top_net $tx_net] {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $inst eq $tx_mux} {
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "detached before the tree: [lmap pair $detached {format %s/%s [[[lindex $pair 0] getInst] getName] [[[lindex $pair 0] getMTerm] getName]}]"

# The clock gates leave the register tree too. As its sinks they would arrive with the registers, and the
# registers behind them a gate and a subtree later. They go onto branches of the built tree below.
set gate_clocks {}
foreach iterm [loads_of $top_net] {
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_clocks $iterm
        $iterm disconnect
    }
}
puts "clock gates detached before the tree: [llength $gate_clocks]"

# tx_clk output registers
#
# The registers that drive output pads, and the matched delay cell that drives out_clk's pad, stand in the
# south strip beside their pads. They get one balanced subtree of their own: halves by position until a leaf
# has at most eight sinks, each buffer at the middle of what it drives, so that data, valid and out_clk
# leave their cells with the same clock arrival.
set output_sinks {}
foreach iterm [loads_of $tx_net] {
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {[[[$load getInst] getMaster] isPad]} { lappend output_sinks $iterm }
        }
    }
}
# Ordered by instance name, since the order of equal positions decides the halves below and odb handles
# sort by their memory address, which need not repeat between runs.
set named {}
foreach iterm $output_sinks { dict set named [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm }
set output_sinks [lmap key [lsort [dict keys $named]] {dict get $named $key}]
set output_leaf_size 8
set output_buffer sg13g2_buf_8
set output_leaf_buffer sg13g2_buf_4
set output_buffers {}

proc subtree {net sinks name} {
    set sinks [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] < [lindex [location_of $b] 0] ? -1 : 1}}}} $sinks]
    set xs [lmap sink $sinks {lindex [location_of $sink] 0}]
    set ys [lmap sink $sinks {lindex [location_of $sink] 1}]
    set point [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {[tcl::mathfunc::min {*}$ys]}]]
    if {[llength $sinks] <= $::output_leaf_size} {
        set inst [insert $net $sinks $::output_leaf_buffer $point $name]
    } else {
        set half [expr {[llength $sinks] / 2}]
        set loads [concat [subtree $net [lrange $sinks 0 $half-1] ${name}_0] [subtree $net [lrange $sinks $half end] ${name}_1]]
        set inst [insert $net $loads $::output_buffer $point $name]
    }
    lappend ::output_buffers $inst
    return [list [$inst findITerm A]]
}

set output_root [subtree $tx_net $output_sinks tx_output]
puts "tx_clk output subtree: [llength $output_buffers] buffers to [llength $output_sinks] sinks"
foreach iterm $output_root {
    lappend detached [list $iterm [$tx_net getName]]
    $iterm disconnect
}
detailed_placement

# trees below the taps
#
# The kit's fanout limit of 8 binds the trees too, so leaves take at most 8 sinks. Non-default rules stay
# off, since repair after the tree stopped on them (ODB-0445), and so do dummy loads. Leaves are
# sg13g2_buf_4, which drives a full leaf with half the internal power of sg13g2_buf_8 (runs/clock_tree_1).
set ring_net [pad_net [get_full_name [get_property [get_clocks ring_clk] sources]]]

# With a list of nets the tree builder builds no tree behind a clock gate that the list leaves out, so every
# gate's output net is listed too.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock gates: [llength $gated_nets]"
estimate_parasitics -placement
# The names go in as one plain string, since the tool splits it at spaces and a Tcl list would escape the
# brackets of g_link[k] once more.
clock_tree_synthesis -clk_nets [join [concat [list [$top_net getName] [$tx_net getName] [$ring_net getName]] $gated_nets]] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
report_cts -out_file $reports/7_cts.tree.txt
buffer_branch_sinks sg13g2_buf_4
split_clock_fanout 8 sg13g2_buf_4

# detached pins onto the nearest leaf with room; the output subtree's root back onto tx_clk
#
# Leaves are followed through clock gates, so the macro pins go on while the gates are still off the tree.
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [loads_of $net] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc loads_of_leaves {root} {
    set sinks {}
    foreach net [leaf_nets $root] {
        foreach iterm [loads_of $net] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_slgcp* $master]} { lappend sinks $iterm }
        }
    }
    return $sinks
}

foreach pair $detached {
    lassign $pair iterm root_name
    set root [$block findNet $root_name]
    if {[$iterm getInst] in $output_buffers} {
        $iterm connect $root
        continue
    }
    lassign [location_of $iterm] x y
    set best ""
    set best_distance inf
    foreach net [leaf_nets $root] {
        if {[llength [loads_of $net]] >= 8} continue
        lassign [location_of [driver_of $net]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { error "no leaf of $root_name has room for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "%s/%s on leaf %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# clock gates onto the register tree
#
# Each gate goes onto the branch net (the root or a net that drives buffers only) whose arrival, plus the
# gate and its own subtree, meets the middle of the ungated registers. That delay is measured with the gate
# on the nearest branch with room. The gates are placed by the arrivals of the tree without them, then
# moved once by the arrivals with them, since they load their branches. Distance counts 0.2 ps an um, so
# that of two branches that fit about equally the nearer takes the gate and no long wire slows a branch.
proc branch_nets {root} {
    set branches {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [loads_of $net] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {![string match sg13g2_slgcp* $master]} {
                incr sinks
            }
        }
        if {!$sinks} { lappend branches $net }
    }
    return $branches
}

proc branch_arrivals {} {
    estimate_parasitics -placement
    set arrivals {}
    foreach net [branch_nets $::top_net] {
        dict set arrivals [$net getName] [rise_arrival [driver_of $net]]
    }
    return $arrivals
}

proc arrival_range {iterms} {
    set times [lmap iterm $iterms {rise_arrival $iterm}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc middle {iterms} {
    lassign [arrival_range $iterms] low high
    return [expr {($low + $high) / 2.0}]
}

proc gated_sinks {iterm} {
    return [loads_of_leaves [[[$iterm getInst] findITerm GCLK] getNet]]
}

proc hang_gate {iterm target arrivals} {
    lassign [location_of $iterm] x y
    set best ""
    set best_cost inf
    foreach net [branch_nets $::top_net] {
        if {[llength [loads_of $net]] >= 8} continue
        lassign [location_of [driver_of $net]] dx dy
        set cost [expr {0.0002 * (abs($dx - $x) + abs($dy - $y))}]
        if {$target ne ""} { set cost [expr {$cost + abs([dict get $arrivals [$net getName]] - $target)}] }
        if {$cost < $best_cost} { set best $net; set best_cost $cost }
    }
    if {$best eq ""} { error "no branch of [$::top_net getName] has room for [[$iterm getInst] getName]" }
    $iterm connect $best
}

set ungated_sinks [loads_of_leaves $top_net]
set arrivals [branch_arrivals]
set target [middle $ungated_sinks]
foreach iterm $gate_clocks {
    hang_gate $iterm "" {}
}
estimate_parasitics -placement
set gate_delays {}
foreach iterm $gate_clocks {
    lappend gate_delays [expr {[middle [gated_sinks $iterm]] - [rise_arrival $iterm]}]
    $iterm disconnect
}
foreach iterm $gate_clocks delay $gate_delays {
    hang_gate $iterm [expr {$target - $delay}] $arrivals
}
set arrivals [branch_arrivals]
puts [format "clock gates placed: top registers %s ns, ungated %s ns" [arrival_range [loads_of_leaves $top_net]] \
    [arrival_range $ungated_sinks]]
set target [middle $ungated_sinks]
set moves [lmap iterm $gate_clocks {expr {$target - [middle [gated_sinks $iterm]] + [rise_arrival $iterm]}}]
foreach iterm $gate_clocks clock_target $moves {
    $iterm disconnect
    hang_gate $iterm $clock_target $arrivals
}
estimate_parasitics -placement
puts [format "clock gates moved: top registers %s ns, ungated %s ns" [arrival_range [loads_of_leaves $top_net]] \
    [arrival_range $ungated_sinks]]
foreach iterm $gate_clocks {
    puts [format "%s on %s, clock %.3f ns, registers %s ns" [[$iterm getInst] getName] [[$iterm getNet] getName] \
        [rise_arrival $iterm] [arrival_range [gated_sinks $iterm]]]
}

# A branch serves at most eight loads, so a gate can land a level early, and the gate in front of the ring
# head's access registers put them 0.28 ns before the ungated registers' middle. Each gate whose registers
# still come more than gate_delay_limit early gets buffers in front of its clock pin, one at a time, each the
# one of gate_delay_cells that brings the middle closest, legalized before it is timed.
set gate_delay_cells {sg13g2_buf_1 sg13g2_buf_2}
set gate_delay_limit 0.05
set target [middle $ungated_sinks]
set gate_delay_count 0
foreach iterm $gate_clocks {
    set early [expr {$target - [middle [gated_sinks $iterm]]}]
    while {$early > $gate_delay_limit} {
        set best ""
        set best_early $early
        foreach cell $gate_delay_cells {
            set inst [insert [$iterm getNet] [list $iterm] $cell [location_of $iterm] gate_delay]
            detailed_placement
            estimate_parasitics -placement
            set next [expr {$target - [middle [gated_sinks $iterm]]}]
            remove_buffers [$inst getName]
            if {abs($next) < abs($best_early) - 0.01} { set best $cell; set best_early $next }
        }
        if {$best eq ""} break
        insert [$iterm getNet] [list $iterm] $best [location_of $iterm] gate_delay
        detailed_placement
        estimate_parasitics -placement
        set early [expr {$target - [middle [gated_sinks $iterm]]}]
        incr gate_delay_count
    }
}
puts [format "clock gates delayed: %d buffers, top registers %s ns, ungated %s ns" $gate_delay_count \
    [arrival_range [loads_of_leaves $top_net]] [arrival_range $ungated_sinks]]

# balance
#
# The partitions' registers see the H-tree's arrival at their pin plus the internal latency that their view
# gives, and the top's registers and FIFO must match them, the partitions' middle core_clk_partition_offset
# later. Delay goes in front of the earlier side's root, a
# cell at a time from the largest that still brings the two closer, at the slow corner. Each trial cell is
# legalized before it is timed: stacked at one spot and spread apart afterwards, the cells had put the top
# 0.08 ns later than the balance left it.
proc top_range {} {
    set times [lmap iterm [loads_of_leaves $::top_net] {rise_arrival $iterm}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc partition_range {} {
    set low inf
    set high -inf
    foreach iterm $::partition_pins {
        set master [[[$iterm getInst] getMaster] getName]
        lassign [view_latency $::partition_dir/${master}_slow.lib [[$iterm getMTerm] getName]] internal_low internal_high
        set arrival [rise_arrival $iterm]
        set low [expr {min($low, $arrival + $internal_low)}]
        set high [expr {max($high, $arrival + $internal_high)}]
    }
    return [list $low $high]
}

proc imbalance {} {
    estimate_parasitics -placement
    lassign [partition_range] partition_low partition_high
    lassign [top_range] top_low top_high
    return [expr {($partition_low + $partition_high - $top_low - $top_high) / 2.0 - $::core_clk_partition_offset}]
}

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_inserted {}
set difference [imbalance]
puts [format "core_clk: partitions %s ns, top %s ns at the slow corner" [partition_range] [top_range]]
while {abs($difference) > 0.02} {
    set head [expr {$difference > 0 ? [$top_tap findITerm A] : [lindex $trunk_inputs 0]}]
    set improved 0
    foreach cell $delay_cells {
        set net [$head getNet]
        set inst [insert $net [list $head] $cell [location_of $head] clock_balance]
        detailed_placement
        set next [imbalance]
        if {abs($next) < abs($difference) - 0.005} {
            lappend delay_inserted [$inst getName]
            set difference $next
            set improved 1
            break
        }
        remove_buffers [$inst getName]
    }
    if {!$improved} break
}
puts [format "core_clk balance: %d delay cells, %.3f ns from the offset" [llength $delay_inserted] $difference]

# The ring reset stages stand beside each partition's ring pins, up to 970 um from the ring head, whose
# leaf they share: ring_reset_stage[4] read 174.98 ps of clock slew at typical at sign-off behind an
# sg13g2_buf_16. Each ring_clk sink over 300 um from its leaf's driver gets a leaf buffer of its own
# beside it; ring_clk's skew is no target.
set far_sinks 0
foreach net [leaf_nets $ring_net] {
    lassign [location_of [driver_of $net]] dx dy
    foreach iterm [loads_of $net] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [location_of $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) <= 300} continue
        insert $net [list $iterm] sg13g2_buf_4 [list $x $y] ring_far_leaf
        incr far_sinks
    }
}
puts "ring_clk sinks far from their leaf driver, each given a leaf buffer: $far_sinks"
detailed_placement

# 0.18 ns at slow is about 116 ps at typical, which leaves room for the extracted wires
strengthen_clock_leaves 0.18

foreach inst [concat $trunk_buffers $output_buffers] {
    $inst setPlacementStatus FIRM
}
foreach name $delay_inserted {
    [$block findInst $name] setPlacementStatus FIRM
}

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
detailed_placement

# setup, then hold at slow; hold at fast follows once that corner is loaded
#
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement


# summary at slow
estimate_parasitics -placement
puts [format "core_clk after repair: partitions %s ns, top %s ns, difference %.3f ns" [partition_range] [top_range] [imbalance]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/7_cts.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/7_cts.hold.txt
set out [open $reports/7_cts.summary.txt w]
write_slack_summary $out slow
write_clock_summary $out slow
set times [lmap iterm $output_sinks {rise_arrival $iterm}]
puts $out [format "tx_clk    output sinks %d  latency %.3f to %.3f ns  spread %.3f ns (slow)" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

# hold at fast
foreach lib $fast_libs {
    read_liberty $lib
}
define_scene fast -mode default -liberty $fast_libs
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# summary at fast; setup at slow after this repair shows at global route
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/7_cts.hold.txt
write_slack_summary $out fast
write_clock_summary $out fast
write_area_summary $out
close $out
puts [read [open $reports/7_cts.summary.txt]]

foreach net {VDD VSS} {
    check_power_grid -net $net
}
source $::env(FLOW_DIR)/spare_cells.tcl
protect_spare_flops
write_db [stage_db 7_cts]
