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

set file [open $out]
set model [read $file]
close $file

# groups of the written model
proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set i $open} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $i } }
        }
    }
    error "unbalanced group at character $open of the model"
}

proc pin_group {text name} {
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} { error "the model has no pin $name" }
    return [list $start [group_end $text [string first "\{" $text $start]]]
}

# timing groups of one pin: start, end and related pin of each
proc timing_groups {text name} {
    lassign [pin_group $text $name] start end
    set groups {}
    while {[set open [string first "timing() \{" $text $start]] >= 0 && $open < $end} {
        set close [group_end $text [expr {$open + 9}]]
        set related ""
        regexp {related_pin : "([^"]*)"} [string range $text $open $close] -> related
        lappend groups [list [expr {[string last "\n" $text $open] + 1}] [expr {$close + 1}] $related]
        set start $close
    }
    return $groups
}

# The outputs that tx_clk launches get no arc, since write_timing_model makes
# arcs only from clocks defined on a port, and out_clk, generated on its own
# port, gets arcs from itself. Their arcs are measured here from core_clk's
# rising edge, through the divider, and written into the model.
set core_clock [get_clocks core_clk]
set tx_clock [get_clocks tx_clk]
set measured {}
foreach port [all_outputs] {
    if {[llength [find_timing_paths -from $tx_clock -to $port]]} {
        lappend measured $port
    }
}
set forwarded_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {[llength $port] && [get_property $port direction] eq "output"} {
            lappend forwarded_clocks $clock
            lappend measured $port
        }
    }
}

# forwarded clocks timed as data
unset_output_delay $measured
foreach clock $forwarded_clocks {
    delete_generated_clock $clock
}
set_output_delay 0 -clock $core_clock $measured

# write_timing_model leaves the derates out (its model is the same without
# them), so the added arcs are measured without them too.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# each edge of tx_clk must be a rising edge of core_clk
set core_period [$core_clock period]
set core_rise [lindex [$core_clock waveform] 0]
foreach time [$tx_clock waveform] {
    set cycles [expr {($time - $core_rise) / $core_period}]
    if {abs($cycles - round($cycles)) > 1e-6} {
        error "tx_clk has an edge at [expr {$time * 1e9}] ns, which is no rising edge of core_clk"
    }
}

# load axis and table template of the other outputs on each kind of pad
proc pad_cell {port} {
    set end [lindex [find_timing_paths -path_delay max -to $port] 0]
    if {$end eq ""} { error "no path to [get_full_name $port]" }
    foreach pin [[$end path] pins] {
        if {[llength [get_ports -quiet [get_full_name $pin]]] == 0 && [get_property $pin direction] eq "output"} {
            return [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    error "no driver on the path to [get_full_name $port]"
}
set axes {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set group [lindex [timing_groups $model $name] 0]
    if {$group eq ""} continue
    set text [string range $model [lindex $group 0] [lindex $group 1]]
    if {[regexp {cell_rise\((\w+)\) \{\s*index_1\("([^"]*)"\)} $text -> template loads]} {
        if {[regexp "lu_table_template\\($template\\) \{\[^\}\]*variable_2" $model]} {
            error "the model's $template has a second axis, which the added arcs would lack"
        }
        dict set axes [pad_cell $port] [list $template $loads]
    }
}

proc table {kind template loads values} {
    append text "        $kind\($template\) \{\n"
    append text "          index_1(\"$loads\");\n"
    append text "          values(\"[join $values ,]\");\n"
    append text "        \}\n"
    return $text
}

# delay from the rising edge of core_clk, through whichever edge of tx_clk
# launches this transition of the port
proc launch_delay {port transition min_max} {
    set delays {}
    foreach edge {rise fall} time [$::tx_clock waveform] {
        set end [lindex [find_timing_paths -path_delay $min_max -${edge}_from $::tx_clock -${transition}_to $port] 0]
        if {$end ne ""} {
            lappend delays [expr {([[$end path] arrival] - $time) * 1e9}]
        }
    }
    if {[llength $delays] != 1} {
        error "[llength $delays] edges of tx_clk reach the $transition of [get_full_name $port]"
    }
    return [lindex $delays 0]
}

set arcs [open [file rootname $out].arcs w]
puts $arcs "port load_pf transition late_ns early_ns slew_ns"
foreach port $measured {
    set name [get_full_name $port]
    set cell [pad_cell $port]
    if {![dict exists $axes $cell]} { error "no output arc on a $cell pad gives the load axis for $name" }
    lassign [dict get $axes $cell] template loads
    set values {}
    foreach load [split $loads ,] {
        set load [string trim $load]
        set_load $load $port
        foreach transition {rise fall} {
            # A table holds one delay, the late one, as in the arcs that
            # write_timing_model makes. The early delay goes to the list.
            set late [launch_delay $port $transition max]
            set early [launch_delay $port $transition min]
            # The transition is read at the port, in the model's thresholds of
            # 20 and 80%, where the pad's own tables use 10 and 90%.
            set slew [get_property $port slew_max_$transition]
            dict lappend values $transition [format %.5f $late]
            dict lappend values ${transition}_transition [format %.5f $slew]
            puts $arcs [format "%s %s %s %.5f %.5f %.5f" $name $load $transition $late $early $slew]
        }
    }

    set group "      timing() \{\n"
    append group "        related_pin : \"[get_full_name [get_property $core_clock sources]]\";\n"
    append group "        timing_type : rising_edge;\n"
    append group [table cell_rise $template $loads [dict get $values rise]]
    append group [table rise_transition $template $loads [dict get $values rise_transition]]
    append group [table cell_fall $template $loads [dict get $values fall]]
    append group [table fall_transition $template $loads [dict get $values fall_transition]]
    append group "      \}\n"

    # arcs related to the pin itself (out_clk's) give way to the new one
    foreach old [lreverse [timing_groups $model $name]] {
        lassign $old first last related
        if {$related eq $name} {
            set model [string replace $model $first $last]
        }
    }
    set end [string last "\n" $model [lindex [pin_group $model $name] 1]]
    set model [string range $model 0 $end]$group[string range $model $end+1 end]
    puts "$corner: $name from core_clk at the loads of $cell"
}
close $arcs

set file [open $out w]
puts -nonewline $file $model
close $file

# outputs that the model leaves without a timing arc
set missing {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    if {![llength [timing_groups $model $name]]} { lappend missing $name }
}
set file [open [file rootname $out].missing w]
puts $file [join [lsort -dictionary $missing] "\n"]
close $file
puts "$corner: [llength $missing] outputs without a timing arc: [lsort -dictionary $missing]"
