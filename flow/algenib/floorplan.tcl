source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $design_top
read_constraints $::env(SDC)

# Flops become scan flops first: scan_replace crashes on IHP once supply nets are
# connected. Chains are stitched after global placement, by location.
set_dft_config -clock_mixing no_mix
scan_replace
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { error "[llength $plain] flops without scan, such as [lrange $plain 0 4]" }

# the top's share of the utilization that sizes the die
set cells 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "top standard cells with scan flops: %d cells, %.0f um2" $cells $area]

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cells' grid
lassign $track_pitch x_pitch y_pitch
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# the database keeps a register's bit index escaped (name\[3\])
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc is_supply {name} {
    return [expr {[[[instance $name] getMaster] getName] in $::supply_masters}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# supplies; connect_by_abutment joins the pad ring's rails onto these nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite -offset $io_offset

# place_pad takes the pad's lower edge along the row, counted from the die's corner,
# and every supply pad keeps an I/O filler gap on both sides
proc place_run {row start names} {
    set x $start
    foreach name $names {
        if {[is_supply $name]} { set x [expr {$x + $::supply_gap}] }
        place_pad -row $row -location $x $name
        set x [expr {$x + $::pad_width}]
        if {[is_supply $name]} { set x [expr {$x + $::supply_gap}] }
    }
    return $x
}

set row_start [expr {$io_offset + $pad_height}]
set row_end [place_run IO_SOUTH $row_start $south_pads]
if {abs($row_end - ($die_width - $row_start)) > 0.001} {
    error "south pad row ends at $row_end, not at the corner [expr {$die_width - $row_start}]"
}

set last_end 0
foreach {start names} $north_runs {
    if {$start < $last_end} { error "north run at $start overlaps the run before it" }
    set last_end [place_run IO_NORTH $start $names]
}
if {$last_end > $die_width - $row_start} { error "north pads run into the corner" }

set side_middle [expr {$die_height / 2.0}]
foreach {row names} [list IO_EAST $east_pads IO_WEST $west_pads] {
    place_run $row [expr {$side_middle - [llength $names] * ($pad_width + 2 * $supply_gap) / 2.0}] $names
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pads [$inst getName] }
}
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bondpad_size}]]
# terminals on the bond pads only; on the pad cells too, each port would get a second pin
place_io_terminals IO_BOND_*/pad
remove_io_rows

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [$inst getPlacementStatus] eq "NONE"} {
        error "pad [$inst getName] has no place"
    }
}

# partitions, all R0, on their regions
foreach {name origin} $partitions {
    lassign $origin x y
    set inst [instance $name]
    place_macro -macro_name $name -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    if {$top > $core_y1 - $north_strip_height} {
        error "$name reaches y $top, into the north strip"
    }
}

# output FIFO: south end of the top centre, mirrored so that its pins face north to the emitter
set fifo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_master} { lappend fifo $inst }
}
if {[llength $fifo] != 1} { error "expected one $fifo_master, found [llength $fifo]" }
set fifo [lindex $fifo 0]
lassign $top_centre_x centre_x0 centre_x1
set width [ord::dbu_to_microns [[$fifo getMaster] getWidth]]
set x [snap [expr {$core_x0 + ($centre_x0 + $centre_x1 - $width) / 2.0}] 0.48]
set y [expr {$core_y0 + ceil(($south_strip + $macro_halo) / $row_height) * $row_height}]
place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation $fifo_orient -exact
$fifo setPlacementStatus FIRM

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# no top cell over a partition
foreach {name origin} $partitions {
    set box [[instance $name] getBBox]
    create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# output registers in the south strip, each beside its own pad, so the bus leaves
# the chip with equal short wires; out_clk's matched delay cell stands beside its pad
proc place_beside_pad {name pad} {
    set inst [instance $name]
    set pad_box [[instance $pad] getBBox]
    set centre [ord::dbu_to_microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set row [lindex [[ord::get_db_block] getRows] 0]
    foreach candidate [[ord::get_db_block] getRows] {
        if {[[$candidate getBBox] yMin] < [[$row getBBox] yMin] || ([[$candidate getBBox] yMin] == [[$row getBBox] yMin] && [[$candidate getBBox] xMin] < [[$row getBBox] xMin])} {
            set row $candidate
        }
    }
    set x [expr {$::core_x0 + [snap [expr {$centre - $width / 2.0 - $::core_x0}] 0.48]}]
    $inst setOrient [$row getOrient]
    $inst setLocation [ord::microns_to_dbu $x] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    place_beside_pad "u_output_port.out_data_q\[$bit\]" u_pad_out_data$bit.u_cell
}
place_beside_pad u_output_port.out_valid_q u_pad_out_valid.u_cell
place_beside_pad u_clock_reset_gen.u_out_clock_delay.u_cell u_pad_out_clk.u_cell

check_macros
write_db [stage_db 2_1_floorplan]
report_design_area
