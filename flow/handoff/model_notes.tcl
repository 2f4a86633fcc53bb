lassign $argv work notes

set missing {}
foreach corner {slow typ fast} {
    set file [open $work/algenib_$corner.missing]
    dict set missing $corner [string trim [read $file]]
    close $file
}

set file [open $notes w]
if {[lsort -unique [dict values $missing]] eq [list {}]} {
    puts $file "Every output of algenib has a timing arc in the chip's Liberty model at every corner."
} else {
    puts $file "The chip's Liberty models (algenib_slow.lib, algenib_typ.lib, algenib_fast.lib) leave some outputs without a timing arc."
    puts $file ""
    dict for {corner ports} $missing {
        puts $file "$corner: [expr {$ports eq "" ? "none" : [join [split $ports "\n"] {, }]}]"
    }
    puts $file ""
    puts $file "These outputs are launched by tx_clk, which is generated on the output of the clock divider's mux inside the chip (u_clock_reset_gen.u_tx_clock_mux.u_cell/X). write_timing_model makes arcs only from clocks that are defined on a port, so a path from an internal generated clock has no arc in the model. For the same reason out_clk, a generated clock on its own output port, is modelled against itself and not against core_clk."
    puts $file ""
    puts $file "What stands in for the output bus: reports/output_skew_slow.rpt and reports/output_skew_fast.rpt give the skew of out_data and out_valid to out_clk at the pins and the host's setup and hold margins at the falling edge of out_clk, and algenib.v with beam_channel.v, the SPEF of both levels at every corner and algenib_func.sdc time the chip flat, as the sign-off timing did."
}
close $file
