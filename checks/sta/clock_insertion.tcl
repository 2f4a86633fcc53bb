set check clock_insertion
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] flat_design.tcl]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 5.9]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.7]

# The kit's flops and SRAMs all take the rising edge at their clock pin, which
# an inverted branch brings from core_clk's falling edge, so each path counts
# from its own edge at the core_clk pin.
proc sink_insertion {pin} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set iterator [$vertex path_iterator rise max]
    set insertion {}
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp { (\S+) [v^] \(clock} [$path tag] -> clock] || $clock ne "core_clk"} continue
        set value [ns [expr {[$path arrival] - [[$path start_path] arrival]}]]
        if {$insertion eq "" || $value > $insertion} {
            set insertion $value
        }
    }
    $iterator finish
    return $insertion
}

# Sinks are the clock pins of flops and SRAMs that core_clk reaches, in the
# top and in every partition. A clock gate is no sink, since the clock goes on
# through it. Skew compares the late arrival at every sink, so 5% OCV scales
# each sink alike; OCV between two sinks is the timing checks' part.
proc measure {corner mode} {
    load_flat $corner $mode
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set core_clock [get_clocks -quiet core_clk]
    if {![llength $core_clock]} {
        error "no clock core_clk"
    }
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set clocks {}
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
        if {"core_clk" ni $clocks} continue
        set cell [get_cells -of_objects $pin]
        set passes 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            if {[llength [get_property $output clocks]]} { set passes 1 }
        }
        if {$passes} continue
        set insertion [sink_insertion $pin]
        if {$insertion eq ""} {
            error "no core_clk arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        set group top
        regexp {^(u_channel\d+)/} $name -> group
        set kind [expr {[string match RM_IHPSG13* [get_property $cell ref_name]] ? "macro" : "register"}]
        lappend sinks [list $insertion $name $group $kind]
    }
    if {![llength $sinks]} {
        error "core_clk reaches no sink"
    }
    set sinks [lsort -real -index 0 $sinks]

    set groups {}
    foreach sink $sinks {
        lassign $sink insertion name group kind
        dict lappend groups "$group $kind" $insertion
    }
    foreach key [lsort [dict keys $groups]] {
        set values [dict get $groups $key]
        puts [format "%-22s %5d sinks, insertion %.3f to %.3f ns" $key [llength $values] [lindex $values 0] [lindex $values end]]
    }
    foreach expected {u_channel0 u_channel1 u_channel2 u_channel3 top} {
        if {![dict exists $groups "$expected register"]} {
            error "no core_clk register found in $expected"
        }
    }
    set macros 0
    foreach key [dict keys $groups] {
        if {[lindex $key 1] eq "macro"} { incr macros [llength [dict get $groups $key]] }
    }
    lassign [lindex $sinks 0] earliest early_name
    lassign [lindex $sinks end] latest late_name
    puts [format "figure insertion_ns %.3f %s" $latest $late_name]
    puts [format "figure skew_ns %.3f %s to %s" [expr {$latest - $earliest}] $early_name $late_name]
    puts "figure sinks [llength $sinks] macro_pins $macros"
}

proc judge {results} {
    global insertion_limit skew_limit
    set faults {}
    dict for {session figures} $results {
        set corner [lindex $session 0]
        set found {}
        foreach figure $figures {
            lassign $figure key value
            set pin [join [lrange $figure 2 end]]
            if {$key ni {insertion_ns skew_ns}} continue
            lappend found $key
            puts [format "%s %s %.3f ns (%s)" $corner $key $value $pin]
            if {$corner ne "slow"} continue
            set limit [expr {$key eq "insertion_ns" ? $insertion_limit : $skew_limit}]
            if {$value > $limit} {
                lappend faults [format "%s %.3f ns at %s, limit %.3f (%s)" [string map {_ns ""} $key] $value $corner $limit $pin]
            }
        }
        if {[lsort $found] ne {insertion_ns skew_ns}} {
            lappend faults "no insertion or skew figure at $corner"
        }
    }
    return $faults
}

run_check {{slow func} {fast func}}
