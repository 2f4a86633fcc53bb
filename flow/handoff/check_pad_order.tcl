proc fail {reason} {
    puts "FAIL pad_order: $reason"
    exit 1
}

# specification's table, found by its section title
set spec $::env(SPEC)
if {![file readable $spec]} { fail "no specification at $spec" }
set file [open $spec]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -exact $lines "South pad order"]
if {$start < 0} { fail "no section South pad order in $spec" }
set rules {}
for {set i $start} {$i < [llength $lines] && [llength $rules] < 3} {incr i} {
    if {[regexp {^=+( +=+)+$} [lindex $lines $i]]} { lappend rules $i }
}
if {[llength $rules] != 3} { fail "no complete table under South pad order in $spec" }

# columns from the rule line: order, group, pad, cell
set columns {}
set rule [lindex $lines [lindex $rules 0]]
foreach match [regexp -all -inline -indices {=+} $rule] { lappend columns [lindex $match 0] }
set expected {}
foreach line [lrange $lines [expr {[lindex $rules 1] + 1}] [expr {[lindex $rules 2] - 1}]] {
    set fields {}
    foreach from $columns to [concat [lrange $columns 1 end] end] {
        set to [expr {$to eq "end" ? "end" : $to - 1}]
        lappend fields [string trim [string range $line $from $to]]
    }
    lassign $fields order group pad cell
    if {$order != [llength $expected]} { fail "table row '$line' is out of sequence" }
    lappend expected [list [string tolower $pad] $cell]
}

# placed south row, west to east
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set supply [dict create sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss]
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || ![string match sg13g2_IOPad* [$master getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { fail "pad [$inst getName] is not placed" }
    set box [$inst getBBox]
    set south [expr {[$box yMin] - [$die yMin]}]
    if {$south > [expr {[$die xMax] - [$box xMax]}] || $south > [expr {[$box xMin] - [$die xMin]}] || $south > [expr {[$die yMax] - [$box yMax]}]} continue
    if {[dict exists $supply [$master getName]]} {
        set pad [string tolower [[[$inst findITerm [dict get $supply [$master getName]]] getNet] getName]]
    } else {
        set net [[$inst findITerm pad] getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} { fail "pad [$inst getName] reaches no chip pin" }
        set pad [string tolower [[lindex [$net getBTerms] 0] getName]]
    }
    lappend placed [list [$box xMin] $pad [$master getName] [$inst getName]]
}
set placed [lsort -integer -index 0 $placed]
puts "south edge: [llength $placed] pads placed, [llength $expected] in the specification's table"

set faults {}
if {[llength $placed] != [llength $expected]} {
    lappend faults "[llength $placed] pads placed on the south edge, the table lists [llength $expected]"
}
for {set i 0} {$i < min([llength $placed], [llength $expected])} {incr i} {
    lassign [lindex $placed $i] x pad cell name
    lassign [lindex $expected $i] want_pad want_cell
    if {$pad eq $want_pad && $cell eq $want_cell} continue
    set where [format "order %d (x %.2f um)" $i [ord::dbu_to_microns [expr {$x - [$die xMin]}]]]
    set fault "$where holds $pad ($cell, $name), the table gives $want_pad ($want_cell)"
    lassign [lindex $placed [expr {$i + 1}]] - next_pad next_cell
    lassign [lindex $expected [expr {$i + 1}]] next_want next_want_cell
    if {$pad eq $next_want && $next_pad eq $want_pad} {
        set fault "$where: $pad and $next_pad are swapped"
        incr i
    }
    lappend faults $fault
}
foreach fault $faults { puts "FAIL pad_order: $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS pad_order: the [llength $placed] south pads stand in the specification's order"
