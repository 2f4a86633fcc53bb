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
