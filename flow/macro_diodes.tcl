# One antenna diode for each input pin of the given macros, on the pin's net, at the free site nearest the
# pin outside the halo. Clock nets get none, nor pins whose name or whose driver's master matches a skip
# pattern. The diodes are only placed, so the caller legalizes them with detailed_placement.
proc place_macro_diodes {masters halo diode_master skip_pins skip_drivers} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $diode_master]
    if {$diode eq "NULL"} { error "no master $diode_master" }
    set diode_pin ""
    foreach mterm [$diode getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
    }
    set width [$diode getWidth]
    set height [$diode getHeight]
    set halo [ord::microns_to_dbu $halo]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    }

    # cells already placed, as occupied spans by row
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set count 0
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set macro [$inst getBBox]
        set keep_out [list [expr {[$macro xMin] - $halo}] [expr {[$macro yMin] - $halo}] \
            [expr {[$macro xMax] + $halo}] [expr {[$macro yMax] + $halo}]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set skip 0
            foreach pattern $skip_pins {
                if {[string match $pattern $name]} { set skip 1 }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                foreach pattern $skip_drivers {
                    if {[string match $pattern [[[$driver getInst] getMaster] getName]]} { set skip 1 }
                }
            }
            if {$skip} continue

            set pin [$iterm getBBox]
            set target_x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
            set target_y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]

            # nearest free site clear of the halo, searching the rows outward from the pin
            set best ""
            set ordered {}
            foreach row $rows {
                lappend ordered [list [expr {abs([lindex $row 1] - $target_y)}] {*}$row]
            }
            foreach row [lsort -integer -index 0 $ordered] {
                lassign $row distance_y row_x0 row_y0 row_x1 row_y1 orient site
                if {$best ne "" && $distance_y >= [lindex $best 0]} break
                if {$row_y0 < [lindex $keep_out 3] && $row_y1 > [lindex $keep_out 1]
                    && $row_x0 < [lindex $keep_out 2] && $row_x1 > [lindex $keep_out 0]} continue
                set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y0] ? [dict get $taken $row_y0] : {}}]]
                set start $row_x0
                foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
                    lassign $span span_x0 span_x1
                    set end [expr {min($span_x0, $row_x1)}]
                    set first [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
                    set last [expr {$row_x0 + (($end - $width - $row_x0) / $site) * $site}]
                    if {$last >= $first} {
                        set x [expr {$row_x0 + round(double($target_x - $row_x0) / $site) * $site}]
                        set x [expr {max($first, min($x, $last))}]
                        set cost [expr {abs($x - $target_x) + $distance_y}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x $row_y0 $orient]
                        }
                    }
                    set start [expr {max($start, $span_x1)}]
                }
            }
            if {$best eq ""} { error "no free site for a diode beside [$inst getName]/$name" }
            lassign $best cost x y orient

            while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
            set diode_inst [odb::dbInst_create $block $diode macro_diode_$index]
            $diode_inst setOrient $orient
            $diode_inst setLocation $x $y
            $diode_inst setPlacementStatus PLACED
            [$diode_inst findITerm $diode_pin] connect $net
            dict lappend taken $y [list $x [expr {$x + $width}]]
            incr count
        }
    }
    return $count
}
