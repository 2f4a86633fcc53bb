set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $::env(SETTINGS)

# libraries
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $extra_libs {
    read_liberty $lib
}

# a warning while reading constraints (a name that matches nothing) stops the stage
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} result]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error "reading $sdc failed: $result"
    }
    if {[regexp -line {^.*(Warning|WARNING|Error|ERROR).*$} $messages line]} {
        error "reading $sdc: $line"
    }
}

# wire parasitics from the flow platform's correlation, read where it lies
proc layer_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc stage_db {stage} {
    return $::env(BUILD)/$stage.odb
}

# every macro inside the core, on the manufacturing grid, fixed, and apart from every other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set b [$other getBBox]
            if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# A synchronizer's second stage follows its first, so that the first stage
# feeds nothing but the second, also while shifting.
proc follow_synchronizers {chain} {
    set position {}
    foreach inst $chain { dict set position [$inst getName] $inst }
    set ordered {}
    set placed {}
    foreach inst $chain {
        set name [$inst getName]
        if {[dict exists $placed $name]} continue
        if {[regexp {^(.*)\.stage2$} $name -> base] && [dict exists $position $base.stage1]} continue
        lappend ordered $inst
        dict set placed $name 1
        if {[regexp {^(.*)\.stage1$} $name -> base] && [dict exists $position $base.stage2]} {
            lappend ordered [dict get $position $base.stage2]
            dict set placed $base.stage2 1
        }
    }
    return $ordered
}

# repair_timing strings rebuffer cells along side paths and then misses on them: chains of three or more go,
# and the caller repairs again by sizing only
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set run [list [$inst getName]]
        set driver [$inst findITerm A]
        while {1} {
            set source ""
            foreach iterm [[$driver getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "" || ![string match rebuffer* [$source getName]]} break
            lappend run [$source getName]
            set driver [$source findITerm A]
        }
        if {[llength $run] >= 3} { lappend chained {*}$run }
    }
    set chained [lsort -unique $chained]
    puts "rebuffer cells in chains: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

# global route; overflow stops the stage once the congestion report is written
proc route_global {adjustments congestion_report} {
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    utl::redirectStringBegin
    set failed [catch {global_route -allow_congestion -congestion_iterations 50 \
        -congestion_report_file $congestion_report -verbose} result]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error "global routing failed: $result"
    }
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $messages -> overflow]} {
        error "global routing printed no overflow figure"
    }
    puts "global routing overflow: $overflow"
    if {$overflow > 0} {
        write_db $::env(BUILD)/8_grt_overflow.odb
        error "global routing overflows by $overflow; see $congestion_report"
    }
    return $overflow
}

# standard cells without fill and decap, and macros, against the core area
proc area_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} { incr buffers }
        }
    }
    return [list $cells $buffers $cell_area $macro_area $core_area]
}
