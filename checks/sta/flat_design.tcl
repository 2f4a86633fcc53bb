proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {reason} {
    puts "FAIL $::check: $reason"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} {
        error "no $what at $path"
    }
    return $path
}

# corners
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_libs {
    slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
          sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
          sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
          sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

set top_out [setting TOP_OUT build/signoff/algenib]
set partition_out [setting PARTITION_OUT build/signoff/beam_channel]
set partition_instances {u_channel0 u_channel1 u_channel2 u_channel3}

# Each check runs its corners and modes as separate sessions of this same
# script: with several corners loaded, OpenSTA mixes generated clock latencies.
proc run_sessions {sessions} {
    set log_dir [setting CHECK_LOG_DIR build/checks_sta/logs]
    file mkdir $log_dir
    set results {}
    foreach session $sessions {
        lassign $session corner mode
        set log $log_dir/$::check.$corner.$mode.log
        set ::env(CHECK_SESSION) $session
        set start [clock seconds]
        set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit $::check_script >& $log}]
        unset ::env(CHECK_SESSION)
        set lines [split [read [set channel [open $log]]] "\n"]
        close $channel
        set figures {}
        set done 0
        foreach line $lines {
            if {[regexp {^figure (.*)$} $line -> figure]} {
                puts "$corner $mode: $figure"
                lappend figures $figure
            } elseif {[regexp {^note: } $line]} {
                puts "$corner $mode: $line"
            } elseif {$line eq "session done"} {
                set done 1
            } elseif {[regexp {^session error: (.*)$} $line -> message]} {
                fail "$corner $mode session: $message (see $log)"
            }
        }
        if {$failed || !$done} {
            fail "$corner $mode session did not finish (see $log)"
        }
        puts "$corner $mode: [expr {[clock seconds] - $start}] s, log $log"
        dict set results $session $figures
    }
    return $results
}

# one session: libraries of the corner, both levels' netlists linked flat,
# each level's parasitics, and the mode's constraints with propagated clocks
proc load_flat {corner mode} {
    global top_out partition_out partition_instances corner_libs
    set kit [need_file [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref "kit"]
    set corner_name [dict get $::corner_names $corner]
    foreach lib [dict get $corner_libs $corner] {
        read_liberty [need_file $kit/$lib "Liberty"]
    }

    set top_netlist [need_file [setting TOP_NETLIST $top_out/layout/final.v] "top netlist"]
    set partition_netlist [need_file [setting PARTITION_NETLIST $partition_out/layout/final.v] "partition netlist"]
    read_verilog $partition_netlist
    read_verilog $top_netlist
    if {![link_design algenib]} {
        error "algenib does not link"
    }
    foreach instance $partition_instances {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "beam_channel"} {
            error "$instance is not an instance of beam_channel"
        }
        if {[get_property $cell is_hierarchical] != 1} {
            error "$instance is not linked to the partition's netlist"
        }
    }

    set suffix [string toupper $corner]
    set top_spef [need_file [setting TOP_SPEF_$suffix $top_out/parasitics/$corner_name.spef] "top parasitics"]
    set partition_spef [need_file [setting PARTITION_SPEF_$suffix $partition_out/parasitics/$corner_name.spef] "partition parasitics"]
    read_spef $top_spef
    foreach instance $partition_instances {
        read_spef -path $instance $partition_spef
    }

    set sdc [need_file [setting SDC_[string toupper $mode] constraints/algenib_$mode.sdc] "$mode constraints"]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    check_annotation
}

# A driver left without parasitics would be timed as an ideal wire. Chip pins
# and their pad terminals lie outside the extracted core, and a driver with
# no load times nothing, so neither counts.
proc check_annotation {} {
    set report [setting CHECK_LOG_DIR build/checks_sta/logs]/annotation.[pid].txt
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $report
    if {![regexp {Found \d+ unannotated drivers} [lindex $lines 0]]} {
        error "unreadable parasitic annotation report"
    }
    set missing {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found } $name]} continue
        if {[llength [get_ports -quiet $name]]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend missing $name
            continue
        }
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin lib_pin_name] eq "pad"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} continue
        lappend missing $name
    }
    set missing [lsort -unique $missing]
    puts "figure unannotated_drivers [llength $missing]"
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
    }
}

# A check script sources this file and defines measure (one session) and
# judge (figures of all sessions to a list of faults).
proc run_check {sessions} {
    if {[info exists ::env(CHECK_SESSION)]} {
        lassign $::env(CHECK_SESSION) corner mode
        if {[catch {measure $corner $mode} message]} {
            puts "session error: [lindex [split $message "\n"] 0]"
            exit 1
        }
        puts "session done"
        exit 0
    }
    if {[catch {judge [run_sessions $sessions]} faults]} {
        fail $faults
    }
    if {[llength $faults]} {
        fail [join $faults "; "]
    }
    puts "PASS $::check"
    exit 0
}

proc ns {time} {
    return [expr {$time * 1e9}]
}
