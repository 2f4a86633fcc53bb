# spare cells for metal-only changes
#
# After global placement, clusters are chosen on a grid of the rows until every grid point that holds logic
# lies within spare_reach of a cluster, or lies in a keep-out. Inputs are tied low through tie cells of their
# own, which share_ties then merges, and outputs stay open. A spare flop is held in reset and joins no scan
# chain. Its clock pin is on the core clock, since the sign-off command fails a register that no clock
# reaches in any mode, so the tree builder balances it with its neighbours.

proc spare_row_grid {block pitch} {
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    set core [$block getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set columns [expr {int(ceil(([ord::dbu_to_microns [$core xMax]] - $x0) / $pitch))}]
    set lines [expr {int(ceil(([ord::dbu_to_microns [$core yMax]] - $y0) / $pitch))}]

    set points {}
    for {set j 0} {$j < $lines} {incr j} {
        set y [expr {$y0 + ($j + 0.5) * $pitch}]
        set intervals {}
        foreach span $spans {
            lassign $span a b c d
            if {$y >= $b && $y < $d} { lappend intervals [list $a $c] }
        }
        if {![llength $intervals]} continue
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$x0 + ($i + 0.5) * $pitch}]
            foreach interval $intervals {
                lassign $interval a c
                if {$x >= $a && $x < $c} {
                    dict set points [list $i $j] [list $x $y]
                    break
                }
            }
        }
    }
    return $points
}

proc spare_blocked {x y keepouts} {
    foreach box $keepouts {
        lassign $box a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} { return 1 }
    }
    return 0
}

proc place_spare_cells {} {
    global spare_cluster spare_reach spare_grid spare_keepouts spare_keepout_margin spare_clock_net
    set block [ord::get_db_block]
    set db [ord::get_db]

    # keep-outs: the level's bands, its blockages (the pin band), and the span of its fixed cells (the output registers)
    set keepouts $spare_keepouts
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "FIRM"} continue
        set box [$inst getBBox]
        if {![llength $fixed]} {
            set fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $fixed a b c d
            set fixed [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
                [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
        }
    }
    if {[llength $fixed]} {
        lassign $fixed a b c d
        lappend keepouts [list [expr {[ord::dbu_to_microns $a] - $spare_keepout_margin}] \
            [expr {[ord::dbu_to_microns $b] - $spare_keepout_margin}] \
            [expr {[ord::dbu_to_microns $c] + $spare_keepout_margin}] \
            [expr {[ord::dbu_to_microns $d] + $spare_keepout_margin}]]
    }

    # the rows' grid points where logic stands after global placement
    set row_points [spare_row_grid $block $spare_grid]
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $spare_grid]
    set occupied {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set i [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch}]
        set j [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]
        dict set occupied [list $i $j] 1
    }
    set points {}
    dict for {key point} $row_points {
        if {[dict exists $occupied $key]} { dict set points $key $point }
    }
    set reach [expr {int(floor($spare_reach / $spare_grid))}]
    set disk {}
    for {set dj -$reach} {$dj <= $reach} {incr dj} {
        for {set di -$reach} {$di <= $reach} {incr di} {
            if {$di * $di + $dj * $dj <= $reach * $reach} { lappend disk [list $di $dj] }
        }
    }
    set uncovered {}
    set allowed {}
    dict for {key point} $points {
        dict set uncovered $key 1
        lassign $point x y
        if {![spare_blocked $x $y $keepouts]} { dict set allowed $key 1 }
    }

    # Sweep from the west: the first uncovered point picks, of the allowed sites within reach of it, one that
    # also covers the uncovered points above it up to the reach and, of those, the one that covers most. The
    # clusters then follow the middle of a strip rather than leave slivers along its edges.
    set far {}
    set sites {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $points]]] {
        if {![dict exists $uncovered $key]} continue
        lassign $key i j
        set column {}
        for {set up 0} {$up <= $reach} {incr up} {
            if {[dict exists $uncovered [list $i [expr {$j + $up}]]]} { lappend column [expr {$j + $up}] }
        }
        set best {}
        set best_score {0 0}
        foreach offset $disk {
            lassign $offset di dj
            set site [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {![dict exists $allowed $site]} continue
            lassign $site si sj
            set count 0
            foreach other $disk {
                lassign $other oi oj
                if {[dict exists $uncovered [list [expr {$si + $oi}] [expr {$sj + $oj}]]]} { incr count }
            }
            set whole 0
            foreach cj $column {
                if {($si - $i) ** 2 + ($sj - $cj) ** 2 <= $reach ** 2} { incr whole }
            }
            if {$whole > [lindex $best_score 0] || ($whole == [lindex $best_score 0] && $count > [lindex $best_score 1])} {
                set best $site
                set best_score [list $whole $count]
            }
        }
        if {![llength $best]} {
            dict unset uncovered $key
            lappend far [dict get $points $key]
            continue
        }
        lassign $best si sj
        foreach other $disk {
            lassign $other oi oj
            dict unset uncovered [list [expr {$si + $oi}] [expr {$sj + $oj}]]
        }
        lappend sites [dict get $points $best]
    }

    if {[llength $far]} {
        puts "spare cells: [llength $far] row points beyond $spare_reach um of any allowed site, at [lsort -unique [lmap p $far {lindex $p 1}]] um up, x [tcl::mathfunc::min {*}[lmap p $far {lindex $p 0}]] to [tcl::mathfunc::max {*}[lmap p $far {lindex $p 0}]] um"
    }

    # clusters, two rows of cells around each site
    set row_height 3.78
    set core [$block getCoreArea]
    set core_x0 [ord::dbu_to_microns [$core xMin]]
    set core_x1 [ord::dbu_to_microns [$core xMax]]
    set core_y1 [ord::dbu_to_microns [$core yMax]]
    set total 0
    set tie_master [$db findMaster sg13g2_tielo]
    set clock_net [$block findNet $spare_clock_net]
    if {$clock_net eq "NULL"} { error "spare cells: no clock net $spare_clock_net" }
    set widths {}
    foreach name $spare_cluster {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spare cells: no master $name" }
        lappend widths [ord::dbu_to_microns [$master getWidth]]
    }
    set half [expr {[tcl::mathop::+ {*}$widths] / 2.0}]
    set spares {}
    set index 0
    foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
        lassign $site x y
        set row_y [expr {min(floor($y / $row_height), floor($core_y1 / $row_height) - 2) * $row_height}]
        set left [expr {min(max($x - $half / 2.0, $core_x0), $core_x1 - $half)}]
        set offset 0.0
        set line 0
        foreach name $spare_cluster width $widths {
            if {$offset + $width > $half + 0.01 && $line == 0} {
                set line 1
                set offset 0.0
            }
            set kind [string map {sg13g2_ {}} $name]
            set inst_name [format "spare_%03d_%s" $index $kind]
            set suffix 1
            while {[$block findInst $inst_name] ne "NULL"} {
                set inst_name [format "spare_%03d_%s_%d" $index $kind [incr suffix]]
            }
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master $inst_name]
            set cell_x [expr {round(($left + $offset) / 0.48) * 0.48}]
            $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu [expr {$row_y + $line * $row_height}]]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + $width}]

            set pin 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                    continue
                }
                if {[$mterm getSigType] ne "SIGNAL"} continue
                set tie [odb::dbInst_create $block $tie_master "${inst_name}_tie[incr pin]"]
                $tie setLocation {*}[$inst getLocation]
                $tie setPlacementStatus PLACED
                set net [odb::dbNet_create $block "${inst_name}_low$pin"]
                [$tie findITerm L_LO] connect $net
                [$inst findITerm [$mterm getName]] connect $net
            }
            lappend spares $inst
            incr total
        }
        incr index
    }
    puts "spare cells: $total in [llength $sites] clusters of [llength $spare_cluster], [llength $far] row points beyond $spare_reach um"
    return $spares
}

# after the ties are shared: supplies first, since global_connect skips a dont_touch cell, and then no
# repair, sizing or buffering may touch a spare. The flops follow once the tree builder, which moves their
# clock pins onto its leaves, is done.
proc protect_spare_cells {spares} {
    global_connect
    foreach inst $spares {
        if {![string match *dfrbpq* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

proc protect_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_} [$inst getName]] && [string match *dfrbpq* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spare flops protected: $count"
}
