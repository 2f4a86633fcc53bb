source flow/handoff/read_common.tcl
set check "read_back $folder parasitics"
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# netlists; the chip links the partition's netlist under each instance
if {$level eq "algenib"} {
    read_verilog [need $views/$folder/beam_channel.v]
}
read_verilog [need $views/$folder/$level.v]
if {[catch {link_design $level} message] || ![llength [get_cells -quiet *]]} {
    fail "$level.v does not link: $message"
}
if {$level eq "algenib"} {
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            fail "$instance is not linked to the partition's netlist"
        }
    }
}

# Drivers that no extraction can give a wire, each class with its reason.
# Any other driver without parasitics fails the read-back.
set classes {
    unconnected
        "an output pin that drives no other pin (a write port's data outputs, for example), so nothing is timed from it"
    pad
        "an output pad's pad pin, whose net joins only the bond pad placed over it and the chip port, with no routed wire"
    port
        "a chip input port, whose net joins only the bond pad and the input pad's pad pin, with no routed wire"
}

proc net_of {name} {
    if {[llength [get_ports -quiet $name]] == 1} { return "port $name" }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { return "no net" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return "no net" }
    return "net [get_full_name $net]"
}

# a chip pin's net: one port, one pad cell's pad pin and the bond pad, nothing else
proc pad_net {net} {
    if {[llength [get_ports -quiet -of_objects $net]] != 1} { return 0 }
    set pads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "bondpad_70x70"} continue
        if {![string match sg13g2_IOPad* $master] || [get_property $pin lib_pin_name] ne "pad"} { return 0 }
        incr pads
    }
    return [expr {$pads == 1}]
}

proc driver_class {name} {
    if {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
        if {$::level eq "algenib" && [llength $net] == 1 && [pad_net $net]} { return port }
        return ""
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { return "" }
    # write_verilog puts a bus's open bits on nets of their own (_NC1 and so on)
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return unconnected }
    if {[llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} { return unconnected }
    if {$::level eq "algenib" && [get_property $pin lib_pin_name] eq "pad" && [pad_net $net]} { return pad }
    return ""
}

# parasitics of every corner, the chip's own first so that each partition's
# port nets join the chip's nets they continue
foreach corner {slow typ fast} {
    set spef [need $views/$folder/${level}_$corner.spef]
    if {[catch {read_spef -name $corner $spef} message]} { fail "read_spef $spef: [lindex [split $message "\n"] 0]" }
    puts "read $spef"
    if {$level eq "algenib"} {
        set spef [need $views/beam_channel/beam_channel_$corner.spef]
        foreach instance $partitions {
            if {[catch {read_spef -name $corner -path $instance $spef} message]} {
                fail "read_spef -path $instance $spef: [lindex [split $message "\n"] 0]"
            }
        }
        puts "read $spef under [join $partitions {, }]"
    }
}

set faults {}
foreach corner {slow typ fast} {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {[regexp -all {Found \d+ } $report] != 2} { fail "unreadable parasitic annotation report at $corner" }
    set counts {}
    dict for {class reason} $classes { dict set counts $class 0 }
    set found {unannotated 0 partial 0}
    set listed {unannotated 0 partial 0}
    set section ""
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) unannotated} $line -> count]} {
            set section unannotated
            dict set found $section $count
        } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
            set section partial
            dict set found $section $count
        } elseif {[regexp {^ (\S.*)$} $line -> name]} {
            dict incr listed $section
            if {$section eq "partial"} {
                lappend faults "$corner: $name ([net_of $name]) is partly annotated"
                continue
            }
            set class [driver_class $name]
            if {$class eq ""} {
                lappend faults "$corner: $name ([net_of $name]) has no parasitics"
            } else {
                dict incr counts $class
            }
        }
    }
    if {$found ne $listed} { fail "the annotation report at $corner counts $found drivers but lists $listed" }
    set summary [lmap {class count} $counts { expr {"$count $class"} }]
    puts "parasitics $folder $corner: [join $summary {, }] drivers without a wire, [dict get $found partial] partly annotated"
}
dict for {class reason} $classes {
    puts "parasitics class $class: $reason"
}
if {[llength $faults]} {
    fail "[llength $faults] drivers with a wire lack parasitics over the three corners, first: [lindex $faults 0]"
}
puts "PASS read_back $folder parasitics"
