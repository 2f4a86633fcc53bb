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
