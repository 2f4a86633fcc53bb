set check channels
set channel_limit 40.0
set partition_master beam_channel
foreach {name variable} {CHANNEL_LIMIT channel_limit PARTITION_MASTER partition_master} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}
set top_out build/signoff/algenib
if {[info exists ::env(TOP_OUT)] && $::env(TOP_OUT) ne ""} { set top_out $::env(TOP_OUT) }
set inputs [list top_db TOP_DB $top_out/layout/final.odb]

proc fail {reason} {
    puts "FAIL $::check: $reason"
    exit 1
}

proc open_block {path} {
    if {![file readable $path]} {
        error "no database at $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
        error "$path holds no design"
    }
    return $block
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Plain channels are the gaps between partitions that face each other with
# nothing between them but wiring; a gap that holds a macro is top logic.
proc channels {block} {
    global partition_master
    set partitions {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set rect [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
        if {[$master getName] eq $partition_master} {
            if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
                error "[$inst getName] is not placed"
            }
            lappend partitions [list [$inst getName] {*}$rect]
        } else {
            lappend macros [list [$inst getName] {*}$rect]
        }
    }
    if {[llength $partitions] < 2} {
        error "found [llength $partitions] instances of $partition_master"
    }
    set result {}
    foreach a $partitions {
        lassign $a name_a ax0 ay0 ax1 ay1
        foreach b $partitions {
            lassign $b name_b bx0 by0 bx1 by1
            if {$name_a eq $name_b} continue
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                error "$name_a overlaps $name_b"
            }
            # b east of a, or b north of a, with an overlap across the gap
            if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
                set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
                set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            } else {
                continue
            }
            lassign $gap gx0 gy0 gx1 gy1
            set width [expr {$bx0 >= $ax1 ? $gx1 - $gx0 : $gy1 - $gy0}]
            set between {}
            set facing 1
            foreach other [concat $partitions $macros] {
                lassign $other name ox0 oy0 ox1 oy1
                if {$name in [list $name_a $name_b]} continue
                if {$ox0 < $gx1 && $gx0 < $ox1 && $oy0 < $gy1 && $gy0 < $oy1} {
                    if {[lsearch -index 0 $partitions $name] >= 0} { set facing 0 }
                    lappend between $name
                }
            }
            if {!$facing} continue
            lappend result [list $name_a $name_b $width [expr {[llength $between] ? "top logic ([join $between {, }])" : "plain"}]]
        }
    }
    return $result
}

if {[catch {
    foreach {variable name default} $inputs {
        set $variable $default
        if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
    }
    set faults {}

    set top [open_block $top_db]
    set found [channels $top]
    set plain 0
    foreach channel $found {
        lassign $channel from to width kind
        puts [format "channel %s to %s: %.2f um, %s" $from $to $width $kind]
        if {$kind ne "plain"} continue
        incr plain
        if {$width > $channel_limit} {
            lappend faults [format "channel %s to %s %.2f um, limit %.1f" $from $to $width $channel_limit]
        }
    }
    if {!$plain} {
        lappend faults "no plain channel between partitions found"
    }
} message]} {
    fail [lindex [split $message "\n"] 0]
}

if {[llength $faults]} {
    fail [join $faults "; "]
}
puts "PASS $check"
