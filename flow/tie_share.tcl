# repair_tie_fanout makes one tie cell for every tied pin whatever -max_fanout says, which gave the
# partition 4,582 tie cells for 4,229 flops. Once the loads are placed, ties of one master whose loads
# stand in the same square are merged, at most limit loads to a cell, and the kept cell moves to the
# middle of its loads for detailed placement to legalize.
proc share_ties {master port limit square} {
    set block [ord::get_db_block]
    set step [ord::microns_to_dbu $square]
    set buckets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} continue
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        dict lappend buckets [list [expr {$x / $step}] [expr {$y / $step}]] [list $x $y $inst [lindex $loads 0]]
    }

    set before 0
    set after 0
    dict for {key members} $buckets {
        set members [lsort -integer -index 0 $members]
        incr before [llength $members]
        for {set first 0} {$first < [llength $members]} {incr first $limit} {
            set group [lrange $members $first [expr {$first + $limit - 1}]]
            incr after
            lassign [lindex $group 0] - - kept
            set kept_net [[$kept findITerm $port] getNet]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member x y inst load
                incr sum_x $x
                incr sum_y $y
                if {$inst eq $kept} continue
                set net [$load getNet]
                $load disconnect
                $load connect $kept_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            $kept setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $kept setPlacementStatus PLACED
        }
    }
    puts "tie cells $master: $before merged into $after, at most $limit loads each"
}
