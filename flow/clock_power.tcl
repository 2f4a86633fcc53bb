foreach name {DB SDC LIBS ACTIVITY OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACTIVITY)

# activity of the tree
#
# The workload annotates cells by name, and a new tree's buffers match none of its cells or the wrong ones.
# Each tree cell therefore takes the activity of the pin that roots its branch (a clock port, pad, clock gate
# or clock mux output, each annotated by the workload), carried through buffers and delay cells, with the
# duty flipped at an inverter.
set block [ord::get_db_block]
set tree_pattern {^(clkbuf|delaybuf|clock_|lane_capture_clock|lane_write_clock|tx_output)}
set roots {}
set seen {}
foreach inst [$block getInsts] {
    if {![regexp $tree_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            set key [[lindex [$net getBTerms] 0] getName]
        } elseif {[regexp $tree_pattern [[$driver getInst] getName]]
                  || [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            continue
        } else {
            set key [[$driver getInst] getName].[[$driver getMTerm] getName]
        }
        set key [string map {\\ {} / .} $key]
        if {![info exists ::so::activity($key)]} {
            error "no workload activity at the clock root $key"
        }
        dict set seen [$net getName] 1
        lappend roots [list $net $::so::activity($key)]
        puts "clock root $key: $::so::activity($key)"
    }
}
set cells {}
while {[llength $roots]} {
    set roots [lassign $roots root]
    lassign $root net activity
    lassign $activity density duty
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} continue
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { set output $term }
        }
        set output_duty [expr {$kind eq "inv" ? 1.0 - $duty : $duty}]
        sta::set_power_pin_activity [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $density $duty
        sta::set_power_pin_activity [get_pins [$inst getName]/[[$output getMTerm] getName]] $density $output_duty
        dict incr cells $master
        lappend roots [list [$output getNet] [list $density $output_duty]]
    }
}
puts "tree cells given their root's activity: $cells"

report_power -digits 5 > $::env(OUT)

# tree cells by kind: a leaf drives a sink
set scene [sta::cmd_scene]
set kinds {}
foreach inst [$block getInsts] {
    if {![regexp $tree_pattern [$inst getName]]} continue
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output $term }
    }
    set kind branch
    set fanout 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        if {![regexp $tree_pattern [[$iterm getInst] getName]]} { set kind leaf }
    }
    set net [get_nets [[$output getNet] getName]]
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    set pins [expr {[$net pin_capacitance $scene max] * 1e15}]
    set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    dict update kinds "$kind [[$inst getMaster] getName]" entry {
        if {![info exists entry]} { set entry {0 0 0.0 0.0 0.0} }
        lassign $entry count sinks wires loads total
        set entry [list [incr count] [incr sinks $fanout] [expr {$wires + $wire}] [expr {$loads + $pins}] [expr {$total + $power}]]
    }
}
set out [open $::env(OUT) a]
dict for {key entry} $kinds {
    lassign $entry count sinks wires loads total
    puts $out [format "%-20s %4d cells  fanout %.2f  wire %.1f fF  pins %.1f fF  power %.3f mW" $key $count \
        [expr {double($sinks) / $count}] [expr {$wires / $count}] [expr {$loads / $count}] [expr {$total * 1e3}]]
}

# clock pin slew of the standard-cell registers
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $out [format "worst register clock pin slew %.1f ps at %s" [expr {$worst * 1e3}] $worst_pin]
close $out
puts [read [open $::env(OUT)]]
