# cells and their signal nets, to find what an ECO round must reroute
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $snapshot
}

# nets whose pins were added, removed, resized or moved between two snapshots
proc touched_nets {before after} {
    set names {}
    dict for {name entry} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
            lappend names {*}[lindex $entry 3]
            if {[dict exists $before $name]} { lappend names {*}[lindex [dict get $before $name] 3] }
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} { lappend names {*}[lindex $entry 3] }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# insert_buffer numbers a buffer and its new net alike, and a Verilog netlist cannot hold a net and an
# instance of one name apart: such nets get a suffix
proc unique_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
        $net rename $new
        incr renamed
    }
    puts "nets renamed apart from instances: $renamed"
    return $renamed
}

# input ports that meet logic with no buffer between, and a buffer for each beside its pin; ports held by
# case analysis need none
proc bare_input_ports {exempt} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $exempt} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

proc buffer_ports_at_pins {ports buffer} {
    foreach bterm $ports {
        set box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        insert_buffer -buffer_cell $buffer -net [[$bterm getNet] getName] -location $location \
            -buffer_name port_buffer -net_name port_buffer_net
    }
    puts "ports buffered: [llength $ports]"
}

# Repair buffers a net on the parasitics that it estimates for its new wires, and a few nets that the
# extraction holds over a limit came back from every round unchanged: a tie cell shared by an SRAM's byte
# masks, a flop whose scan wire crosses the partition, an SRAM enable behind a long wire. Each such net gets
# a buffer halfway between its driver and the loads over the slew limit, or every load but the nearest where
# the driver is over its capacitance. An SRAM pin takes its antenna diode along.
proc find_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set term [string range $name [expr {$slash + 1}] end]
    foreach inst_name [list [string range $name 0 [expr {$slash - 1}]] \
            [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]] {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} { return [$inst findITerm $term] }
    }
    return NULL
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc buffer_electrical_violations {buffer} {
    set block [ord::get_db_block]
    set chosen {}
    foreach kind {-max_slew -max_capacitance} {
        utl::redirectStringBegin
        report_check_types $kind -violators
        set text [utl::redirectStringEnd]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set iterm [find_iterm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { puts "electrical buffer: no pin $name"; continue }
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL"} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            if {[$iterm isOutputSignal]} {
                lassign [iterm_point $iterm] x y
                set keyed {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
                    lassign [iterm_point $load] lx ly
                    lappend keyed [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
                }
                foreach entry [lrange [lsort -integer -index 0 $keyed] 1 end] { dict lappend chosen [$net getName] [lindex $entry 1] }
            } else {
                dict lappend chosen [$net getName] $iterm
            }
        }
    }
    set count 0
    dict for {name loads} $chosen {
        set net [$block findNet $name]
        set loads [lsort -unique $loads]
        set driver ""
        set macro_pins {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes $iterm }
        }
        if {$driver eq ""} continue
        foreach diode $diodes {
            lassign [iterm_point $diode] dx dy
            set nearest ""
            set best inf
            foreach pin $macro_pins {
                lassign [iterm_point $pin] px py
                set distance [expr {abs($px - $dx) + abs($py - $dy)}]
                if {$distance < $best} { set best $distance; set nearest $pin }
            }
            if {$nearest ne "" && $nearest in $loads} { lappend loads $diode }
        }
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [iterm_point $load] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [iterm_point $driver] x y
        set location [list [ord::dbu_to_microns [expr {($x + $sum_x / [llength $loads]) / 2}]] \
            [ord::dbu_to_microns [expr {($y + $sum_y / [llength $loads]) / 2}]]]
        insert_buffer -buffer_cell $buffer -net $name -location $location -buffer_name electrical_buffer \
            -net_name electrical_buffer_net \
            -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
        puts "electrical buffer on $name for [llength $loads] loads at $location"
        incr count
    }
    return $count
}
