# the timing arcs of one output taken out of a Liberty model, as a model writer that found no clock for it leaves them
lassign $argv in out pin
set file [open $in]
set text [read $file]
close $file

set start [string first "pin(\"$pin\") \{" $text]
if {$start < 0} { error "$in has no pin $pin" }
set end [string first "\n    \}\n" $text $start]
set body [string range $text $start $end]
if {![regsub -all {\n      timing\(\) \{.*?\n      \}} $body {} body]} {
    error "$in has no timing arc on $pin"
}
set file [open $out w]
puts -nonewline $file [string range $text 0 $start-1]$body[string range $text $end+1 end]
close $file
puts "removed the timing arcs of $pin from [file tail $in]"
