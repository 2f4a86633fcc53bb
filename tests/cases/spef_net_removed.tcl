# one routed net taken out of a SPEF, as an extraction that lost its wire would leave it
lassign $argv in out net
set file [open $in]
set text [read $file]
close $file

if {![regexp -line "^\\*(\\d+) [string map {[ \\[ ] \\]} $net]\$" $text -> index]} {
    error "$in maps no name to $net"
}
set start [string first "\n*D_NET *$index " $text]
if {$start < 0} { error "$in has no wire for $net" }
set end [string first "\n*END" $text $start]
set file [open $out w]
puts -nonewline $file [string range $text 0 $start-1]
puts -nonewline $file [string range $text $end+5 end]
close $file
puts "removed net $net (*$index) from [file tail $in]"
