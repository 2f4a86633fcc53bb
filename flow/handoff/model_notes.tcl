lassign $argv work notes reports

# bus bits from 0 upwards as one range
proc port_list {names} {
    set bits {}
    set single {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            lappend single $name
        }
    }
    dict for {bus list} $bits {
        set list [lsort -integer $list]
        if {[llength $list] > 1 && [lindex $list 0] == 0 && [lindex $list end] == [llength $list] - 1} {
            lappend single "$bus\[[lindex $list end]:0\]"
        } else {
            foreach bit $list { lappend single "$bus\[$bit\]" }
        }
    }
    set single [lsort -dictionary $single]
    if {[llength $single] < 2} { return [lindex $single 0] }
    return "[join [lrange $single 0 end-1] {, }] and [lindex $single end]"
}

set missing {}
set ports {}
set spread {}
foreach corner {slow typ fast} {
    set file [open $work/algenib_$corner.missing]
    set list [string trim [read $file]]
    close $file
    if {$list ne ""} { dict set missing $corner [split $list "\n"] }

    set file [open $work/algenib_$corner.arcs]
    set largest 0.0
    foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
        lassign $line port load transition late early
        lappend ports $port
        set largest [expr {max($largest, $late - $early)}]
    }
    close $file
    lappend spread [format "%.3f ns at %s" $largest $corner]
}
set ports [lsort -unique $ports]

set file [open $notes w]
if {[dict size $missing]} {
    puts $file "The chip's Liberty models (algenib_slow.lib, algenib_typ.lib, algenib_fast.lib) leave some outputs without a timing arc:"
    dict for {corner list} $missing {
        puts $file "$corner: [join $list {, }]"
    }
} else {
    puts $file "Every output of algenib has a timing arc in the chip's Liberty models (algenib_slow.lib, algenib_typ.lib, algenib_fast.lib), which are of the func mode."
}
puts $file ""
puts $file "out_data, out_valid and scan_out\[8\] leave on tx_clk, which the chip divides from core_clk by two, and out_clk is tx_clk forwarded. write_timing_model makes arcs only from clocks defined on a port, so the arcs of [port_list $ports] are measured in the same session from the rising edge of core_clk at its pin, through the divider, and written as rising_edge arcs related to core_clk. In the func mode scan_out\[8\] carries an output register on tx_clk, the last flop of the top's core chain, and nothing samples it."
puts $file ""
puts $file "tx_clk changes on rising edges of core_clk, so out_clk rises on every second rising edge and falls on the edges between. The data and valid change only on the edges on which out_clk rises, which the model cannot express. To time the host from the model, give the model's out_clk pin a generated clock divided by 2 from core_clk and add a hold multicycle, so that hold is not checked against the edges on which the data stay (chip is the instance of algenib):"
puts $file ""
puts $file "  create_generated_clock -name out_clk -source \[get_ports core_clk\] -divide_by 2 \[get_pins chip/out_clk\]"
puts $file "  set_output_delay -clock out_clk -clock_fall -max 4.0 \[get_ports {out_data\[*\] out_valid}\]"
puts $file "  set_output_delay -clock out_clk -clock_fall -min -4.0 \[get_ports {out_data\[*\] out_valid}\]"
puts $file "  set_multicycle_path -hold 1 -from \[get_clocks core_clk\] -to \[get_clocks out_clk\]"
puts $file ""
puts $file "The model's arcs carry no on-chip variation, and each table holds the late delay. The early delay of the arcs above is shorter by at most [join [lrange $spread 0 end-1] {, }] and [lindex $spread end]. Derates applied to the model also act on the clock path that the data and out_clk share inside the chip, so their skew comes out larger than in $reports/output_skew_slow.rpt and $reports/output_skew_fast.rpt. Every arc holds for an ideal edge at core_clk's pin, since the tables have no axis for its transition."
close $file
