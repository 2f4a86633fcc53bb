set_thread_count 1
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set out $::env(OUT)

# One corner in each session, as for the partition's views.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] stdcell io sram_corner
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $::env(PARTITION_LIB)
read_db $::env(DB)

# The board's driver belongs to whoever uses the model, so the chip's
# constraints are read without it, as the partition's are.
set text {}
set file [open $::env(SDC)]
foreach line [split [read $file] "\n"] {
    if {![string match set_driving_cell* $line]} { lappend text $line }
}
close $file
set sdc [file rootname $out].sdc
set file [open $sdc w]
puts $file [join $text "\n"]
close $file
read_sdc $sdc

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name algenib_$corner -cell_name algenib $out

# outputs that the model leaves without a timing arc
set file [open $out]
set text [read $file]
close $file
set missing {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} { error "the model has no pin $name" }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {![string match *timing* $body]} { lappend missing $name }
}
set file [open [file rootname $out].missing w]
puts $file [join [lsort -dictionary $missing] "\n"]
close $file
puts "$corner: [llength $missing] outputs without a timing arc: [lsort -dictionary $missing]"
