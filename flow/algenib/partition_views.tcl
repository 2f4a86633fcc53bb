set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view $::env(VIEW)
set out $::env(OUT)

read_db $::env(PARTITION_DB)
file mkdir $out

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/beam_channel.lef
    exit
}

# One corner in each session, because with several loaded every view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $view] stdcell sram_corner
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# The driving cell would count into every arc of the view, and the top adds
# its own, so the partition's constraints are read without it.
set text {}
set file [open $::env(PARTITION_SDC)]
foreach line [split [read $file] "\n"] {
    if {![string match set_driving_cell* $line]} { lappend text $line }
}
close $file
set sdc $out/beam_channel_$view.sdc
set file [open $sdc w]
puts $file [join $text "\n"]
close $file
read_sdc $sdc

# Before the partition's tree is built, a clock gate drives up to 512 flops
# and the clock ports over 1,600, which put 5 to 13 ns of clock tree path into
# the view. Clock wires and clock gates then count no delay, so that the
# view's clocks are ideal, as they are at the top before its own tree.
if {[file exists $::env(PARTITION_SPEF)]} {
    read_spef $::env(PARTITION_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
    foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
        set name [get_full_name $gate]
        set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0.0
        set_assigned_transition 0.05 [get_pins $name/GCLK]
    }
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The view's clock tree paths leave out the registers behind the partition's own
# clock gates, so the range of every register's arrival from each clock port is
# written beside it for the top's tree and its summaries.
set file [open $out/beam_channel_$view.latency w]
foreach clock [all_clocks] {
    set pins [all_registers -rise_clock [get_name $clock] -clock_pins]
    set low inf
    set high -inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    foreach port [get_property $clock sources] {
        puts $file [format "%s %.4f %.4f %d" [get_full_name $port] $low $high [llength $pins]]
    }
}
close $file

write_timing_model -library_name beam_channel_$view -cell_name beam_channel $out/beam_channel_$view.lib
