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
# clock gates, so the range of every register's and SRAM's arrival from each
# clock port is written beside it for the top's tree and its summaries. Each
# arrival is that clock's own, since an SRAM port can see two clocks, and a
# clock gate is no sink.
proc clock_arrival {pin clock} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set iterator [$vertex path_iterator rise max]
    set arrival {}
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp { (\S+) [v^] \(clock} [$path tag] -> name] || $name ne $clock} continue
        set value [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
        if {$arrival eq "" || $value > $arrival} { set arrival $value }
    }
    $iterator finish
    return $arrival
}

set file [open $out/beam_channel_$view.latency w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set low inf
    set high -inf
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
        set passes 0
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
            if {[llength [get_property $output clocks]]} { set passes 1 }
        }
        if {$passes} continue
        set arrival [clock_arrival $pin $name]
        if {$arrival eq ""} { error "no $name arrival at [get_full_name $pin]" }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        incr count
    }
    foreach port [get_property $clock sources] {
        puts $file [format "%s %.4f %.4f %d" [get_full_name $port] $low $high $count]
    }
}
close $file

write_timing_model -library_name beam_channel_$view -cell_name beam_channel $out/beam_channel_$view.lib
