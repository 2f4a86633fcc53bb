# capture registers beside their lane pins
#
# The placer pulls the DDR capture flops up to the word register above the pulse buffer, 280 um from the
# pins. Move each pin's two flops into the south band right above it, so that the pad-to-flop delays of a
# lane stay matched, and drop the repeaters that repair had put on the long input wires; the buffer that
# every port has stays, below its flops. Global placement calls this before the chains are stitched, and
# the clock tree stage again after repair.
proc place_capture_flops {} {
    global lane_clock lane_pin_order scan_flop_masters core_area
    set block [ord::get_db_block]
    set lane_port [get_full_name [get_property [get_clocks $lane_clock] sources]]
    set capture_flops {}
    set input_repeaters {}
    set row_height 3.78
    set core_y0 [lindex $core_area 1]
    foreach name $lane_pin_order {
        if {$name eq $lane_port} continue
        set bterm [$block findBTerm $name]
        set port_net [$bterm getNet]
        set nets [list $port_net]
        set port_buffer ""
        set flops {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    if {$net eq $port_net && $port_buffer eq ""} {
                        set port_buffer $inst
                    } else {
                        lappend input_repeaters [$inst getName]
                    }
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {$master in $scan_flop_masters && [[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                } else {
                    error "lane input $name reaches [$inst getName] ($master)"
                }
            }
        }
        if {$port_buffer eq ""} {
            error "lane input $name has no port buffer"
        }
        if {[llength $flops] != 2} {
            error "lane input $name reaches [llength $flops] capture flops, expected two"
        }

        # the port buffer in the first row, the two flops above it
        set pin_x [ord::dbu_to_microns [[$bterm getBBox] xCenter]]
        set row 0
        foreach inst [list $port_buffer {*}$flops] {
            set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
            set x [expr {round(($pin_x - $width / 2) / 0.48) * 0.48}]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_y0 + $row * $row_height}]]
            $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
            incr row
        }
        lappend capture_flops {*}$flops
    }
    if {[llength $input_repeaters]} {
        remove_buffers {*}$input_repeaters
    }
    puts "capture flops: [llength $capture_flops] moved beside the lane pins, [llength $input_repeaters] input repeaters removed"
    return $capture_flops
}
