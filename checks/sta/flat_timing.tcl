set check flat_timing
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] flat_design.tcl]
set slack_limit [setting FLAT_SLACK_LIMIT 0.0]

proc worst_paths {delay} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set path [$end path]
        puts [format "  %s %8.3f ns  %s -> %s" $delay [ns [$end slack]] \
            [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
    }
}

proc measure {corner mode} {
    load_flat $corner $mode
    # The top's constraints see each partition as a cell, so the partition's
    # lane crossings and lane reset bound are read from their own file.
    read_sdc [need_file [setting SDC_FLAT_[string toupper $mode] constraints/algenib_flat_$mode.sdc] "flat $mode constraints"]

    foreach delay {max min} {
        set worst [sta::worst_slack_cmd $delay]
        if {$worst > 1e20} {
            error "no $delay paths timed"
        }
        set total [sta::total_negative_slack_cmd $delay]
        puts [format "figure %s wns_ns %.3f tns_ns %.3f" [expr {$delay eq "max" ? "setup" : "hold"}] [ns $worst] [ns $total]]
        worst_paths $delay
    }

    # Every endpoint must be timed. check_setup also lists endpoints reached
    # only by a path delay bound from an unclocked input, which are timed, so
    # each listed endpoint is looked up again; the forwarded clock's port
    # carries a clock.
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set report [setting CHECK_LOG_DIR build/checks_sta/logs]/unconstrained.[pid].txt
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    file delete $report
    set reported 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> reported
    set names [regexp -all -inline -line {^\s+(\S+)\s*$} $text]
    if {[llength $names] / 2 != $reported} {
        error "unreadable unconstrained endpoint report"
    }
    set untimed {}
    foreach {- name} $names {
        if {$name in $sources} continue
        set object [get_pins -quiet $name]
        if {![llength $object]} { set object [get_ports -quiet $name] }
        if {![llength $object] || ![llength [find_timing_paths -to $object -path_delay max]]} {
            lappend untimed $name
        }
    }
    puts "figure untimed [llength $untimed] [lrange $untimed 0 5]"
}

proc judge {results} {
    global slack_limit
    set faults {}
    dict for {session figures} $results {
        lassign $session corner mode
        set found {}
        foreach figure $figures {
            set key [lindex $figure 0]
            if {$key in {setup hold}} {
                lassign $figure key - wns - tns
                lappend found $key
                puts [format "%-5s %-4s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $corner $key $wns $tns]
                if {$key eq "setup" && $corner ne "slow"} continue
                if {$wns < $slack_limit} {
                    lappend faults [format "%s %s %s WNS %.3f ns, TNS %.3f ns" $mode $corner $key $wns $tns]
                }
            } elseif {$key eq "untimed"} {
                lappend found untimed
                set count [lindex $figure 1]
                if {$count > 0} {
                    lappend faults "$mode $corner: $count endpoints untimed ([join [lrange $figure 2 end]])"
                }
            }
        }
        if {[lsort $found] ne {hold setup untimed}} {
            lappend faults "$mode $corner: figures missing"
        }
    }
    return $faults
}

run_check {{slow func} {fast func} {slow shift} {fast shift}}
