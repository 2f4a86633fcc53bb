# scan chains stitched by location after global placement: one chain for each clock port, falling-edge flops
# ahead of rising-edge ones so that no bit is lost in a shift, and each synchronizer's second stage right
# after its first, so that a first stage feeds nothing but its second stage

set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_clock.tcl

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flop_masters} {
        lassign [clock_root [$inst findITerm CLK]] port inverted
        dict lappend flops $port,$inverted $inst
    }
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set band [expr {2 * 3.78 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set stitched 0

foreach chain_spec $scan_chains {
    lassign $chain_spec scan_in scan_out clock
    set chain {}
    foreach inverted {1 0} {
        if {[dict exists $flops $clock,$inverted]} {
            lappend chain {*}[serpentine [dict get $flops $clock,$inverted] $band]
            dict unset flops $clock,$inverted
        }
    }
    if {![llength $chain]} {
        error "no scan flop is clocked from $clock"
    }
    set chain [follow_synchronizers $chain]
    if {[regexp {\.stage1$} [[lindex $chain end] getName]]} {
        error "chain $scan_out would end on synchronizer [[lindex $chain end] getName]"
    }

    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $chain {
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # the port net loses its tie cell and gets a buffer from the last flop
    set out_net [[$block findBTerm $scan_out] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$stitched]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr stitched
    puts "scan chain $scan_in -> $scan_out on $clock: [llength $chain] flops"
}

if {[dict size $flops]} {
    error "scan flops on clocks without a chain: [dict keys $flops]"
}
