source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $design_top
read_constraints $::env(SDC)

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cells' grid
lassign $track_pitch x_pitch y_pitch
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# one tie cell a pin for now; they are shared once the loads are placed
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

set block [ord::get_db_block]
set row_height 3.78
lassign $die_area die_x0 die_y0 die_x1 die_y1

proc macro_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one instance of $master, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# pulse buffer: centred above the capture band, mirrored so that its pins face north to the logic
set pulse_buffer [macro_of $pulse_buffer_master]
set width [ord::dbu_to_microns [[$pulse_buffer getMaster] getWidth]]
set x [snap [expr {($die_x0 + $die_x1 - $width) / 2}] 0.48]
set y [expr {ceil(($die_y0 + $capture_band) / $row_height) * $row_height}]
place_macro -macro_name [$pulse_buffer getName] -location [list $x $y] -orientation $pulse_buffer_orient -exact

# template store: centred below the north pin band, pins facing south
set template_store [macro_of $template_store_master]
set width [ord::dbu_to_microns [[$template_store getMaster] getWidth]]
set height [ord::dbu_to_microns [[$template_store getMaster] getHeight]]
set x [snap [expr {($die_x0 + $die_x1 - $width) / 2}] 0.48]
set y [expr {floor(($die_y1 - $pin_band - $height) / $row_height) * $row_height}]
place_macro -macro_name [$template_store getName] -location [list $x $y] -orientation $template_store_orient -exact

foreach inst [list $pulse_buffer $template_store] {
    $inst setPlacementStatus FIRM
}

# keep-outs: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the north pin band stays half empty, so the pins and the clock entry can reach the logic over the store
set store_box [$template_store getBBox]
set band_y0 [expr {[ord::dbu_to_microns [$store_box yMax]] + $macro_halo}]
lassign $core_area core_x0 core_y0 core_x1 core_y1
create_blockage -region [list $core_x0 $band_y0 $core_x1 $core_y1] -max_density [expr {int($pin_band_density * 100)}]

# pins
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {\[(\d+)\]$} $name -> index
            lappend group [list [expr {[info exists index] ? $index : 0}] $name]
            unset -nocomplain index
        }
        if {![llength $group]} { error "no port matches $pattern" }
        foreach entry [lsort -integer -index 0 $group] { lappend names [lindex $entry 1] }
    }
    return $names
}

proc place_row {names x_start pitch y} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer -location [list [snap $x 0.48] $y] -pin_size {0.3 1.2} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# lane pins on the south edge in pad order at the pad pitch, centred
set lane [ports_of $lane_pin_order]
set middle [expr {($die_x0 + $die_x1) / 2.0}]
place_row $lane [expr {$middle - ([llength $lane] - 1) * $lane_pin_pitch / 2.0}] $lane_pin_pitch $die_y0

# north edge: core_clk in the middle where the top's clock tree ends, the link beside it on the west and
# resets and test controls on the east, all near the middle because the top centre lies east of two
# channels and west of the other two
place_pin -pin_name $clock_pin -layer $pin_layer -location [list [snap $middle 0.48] $die_y1] -pin_size {0.3 1.2} -force_to_die_boundary
set link [ports_of $link_pins]
place_row $link [expr {$middle - 10 - ([llength $link] - 1) * $pin_pitch}] $pin_pitch $die_y1
place_row [ports_of $control_pins] [expr {$middle + 10}] $pin_pitch $die_y1

# the ring and its scan chain run from u_channel0 to u_channel3: enter at the west end, leave at the east
place_row [ports_of $ring_entry_pins] [expr {$die_x0 + $pin_edge_margin}] $pin_pitch $die_y1
set exit [ports_of $ring_exit_pins]
place_row $exit [expr {$die_x1 - $pin_edge_margin - ([llength $exit] - 1) * $pin_pitch}] $pin_pitch $die_y1

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

check_macros
write_db [stage_db 2_floorplan]
report_design_area
