foreach path $::env(LIBERTY) {
    regsub {_(slow|typ|fast)$} [file tail [file rootname $path]] {} level
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL read_back: no view at $path"
        exit 1
    }
    if {[catch {read_liberty $path} message] || [set library [lindex [get_libs -quiet [file tail [file rootname $path]]] 0]] eq ""} {
        puts "FAIL read_back: read_liberty $path: [lindex [split $message "\n"] 0]"
        exit 1
    }
    set cell [get_lib_cells -quiet [get_name $library]/$level]
    if {[llength $cell] != 1} {
        puts "FAIL read_back: $path holds no cell $level"
        exit 1
    }
    set pins [llength [get_lib_pins -quiet [get_name $library]/$level/*]]

    # every output needs an arc from an input pin
    set bare {}
    foreach port [get_lib_pins -quiet [get_name $library]/$level/*] {
        if {[get_property $port direction] eq "output" && ![$port is_bus]} {
            lappend bare [$port name]
        }
    }
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        if {$from ne "NULL" && [get_property $from direction] eq "input"} {
            set bare [lsearch -all -inline -exact -not $bare [[$arcs to] name]]
        }
    }
    if {[llength $bare]} {
        puts "FAIL read_back: $path: no timing arc on [join [lsort -dictionary $bare] {, }]"
        exit 1
    }
    puts "read $path: cell $level, $pins pins, every output with an arc"
}
puts "PASS read_back liberty"
