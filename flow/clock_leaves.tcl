# The tree builder hangs a few sinks straight on a branch buffer beside the next level's buffers, and those
# sinks then see one buffer fewer: in the partition of release 1.2 they were the earliest, 0.13 ns ahead of
# the next (runs/clock_tree_1). Each such group gets a leaf buffer of its own.
proc buffer_branch_sinks {leaf_buffer} {
    set branch_sinks {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set sinks {}
        set branches 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                if {[regexp {^(clkbuf|delaybuf|clock_split)} [[$iterm getInst] getName]]} {
                    incr branches
                } else {
                    lappend sinks $iterm
                }
            }
        }
        if {$driver ne "" && [string match clkbuf* [$driver getName]] && $branches && [llength $sinks]} {
            lappend branch_sinks [list $net $sinks]
        }
    }
    foreach pair $branch_sinks {
        lassign $pair net sinks
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
        insert_buffer -buffer_cell $leaf_buffer -net [$net getName] \
            -load_pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            -location $location -buffer_name clock_leaf -net_name clock_leaf_net
    }
    puts "leaf buffers added for sinks on branch nets: [llength $branch_sinks]"
}

# The tree builder leaves a few nets past the fanout limit: the root of a register subtree, and clock gates
# with up to 16 registers. Split each such net into groups of eight neighbouring sinks behind a new buffer.
proc split_clock_fanout {limit buffer} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {[$net getSigType] ne "CLOCK" && ($driver eq "" || ![string match clkbuf* [$driver getName]])} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] <= $limit} continue
        set keyed {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend keyed [list $x $y $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set groups [expr {int(ceil([llength $keyed] / double($limit)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $keyed [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            }
            set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
                [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
            insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins -location $location \
                -buffer_name clock_split -net_name clock_split_net
        }
        incr split
    }
    puts "clock nets split for fanout: $split"
}

# Sign-off holds every clock pin to 150 ps of slew at typical, which is about 230 ps at slow. A leaf whose
# sinks lie far apart, such as the top's ring reset stages beside each partition's ring pins, came out at
# 161.6 ps at typical with an sg13g2_buf_4, so each driver of a clock pin over the limit at slow takes the
# next size up until none is over or none can grow.
proc strengthen_clock_leaves {limit} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    while 1 {
        estimate_parasitics -placement
        set drivers {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= $limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal] && [$load getInst] ni $drivers} { lappend drivers [$load getInst] }
            }
        }
        set grown 0
        foreach inst $drivers {
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                puts "clock driver [$inst getName] ([[$inst getMaster] getName]) drives a pin over $limit ns and cannot grow"
                continue
            }
            replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
            incr grown
        }
        if {!$grown} break
        incr resized $grown
        detailed_placement
    }
    puts "clock drivers resized for slew: $resized"
}
