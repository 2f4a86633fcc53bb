read_db $::env(DB)
set block [ord::get_db_block]
set level $::env(LEVEL)
set reach $::env(REACH)

# spares: every input on a tie cell or, for a flop's clock, on a clock net, no load on any output, and
# protected from repair
set file [open $::env(OUT) w]
puts $file [join {level cluster instance cell x_um y_um orientation} "\t"]
set faults {}
set clusters {}
set kinds {}
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster] || [regexp {_tie\d+$} $name]} continue
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    dict lappend clusters $cluster [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    dict incr kinds $master
    incr count
    puts $file [join [list $level $cluster $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]] "\t"]

    if {![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend faults "$name is not placed" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] eq "CLOCK"} {
            set clocked 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { set clocked 1 }
                }
                if {[llength [$net getBTerms]]} { set clocked 1 }
            }
            if {!$clocked} { lappend faults "$name/$pin is on no clock net" }
        } elseif {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [$other isOutputSignal]} { set tied 1 }
                }
            }
            if {!$tied} { lappend faults "$name/$pin is not tied" }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "$name/$pin drives [$net getName]"
        }
    }
}
close $file

# distance from each logic cell to the nearest cluster
set centres {}
dict for {cluster places} $clusters {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
set worst 0
set farthest ""
set beyond {}
set cells 0
if {[llength $centres]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set nearest [ord::dbu_to_microns [expr {round($nearest)}]]
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
        if {$nearest > $reach} { lappend beyond [$inst getName] }
        incr cells
    }
}

set summary [open $::env(SUMMARY) w]
puts $summary "level $level: $count spare cells in [dict size $clusters] clusters"
dict for {master number} $kinds { puts $summary "  $master $number" }
puts $summary "logic cells: $cells, farthest from a cluster: [format %.1f $worst] um ($farthest), beyond $reach um: [llength $beyond]"
foreach name [lrange [lsort $beyond] 0 39] { puts $summary "  beyond $reach um: $name" }
foreach fault [lrange $faults 0 19] { puts $summary "FAIL $fault" }
if {!$count} { lappend faults "no spare cells" ; puts $summary "FAIL no spare cells" }
puts $summary [expr {[llength $faults] ? "FAIL spares of $level: [llength $faults] faults" : "PASS spares of $level"}]
close $summary
if {[llength $faults]} { exit 1 }
