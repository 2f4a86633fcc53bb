#!/usr/bin/env tclsh
# usage: tclsh flow/rtl_files.tcl TOP [DESIGN_JSON]
# Prints the RTL files that TOP needs: the design's json list if it exists, else the files of rtl/ that TOP reaches.

lassign $argv top json

if {$json ne "" && [file exists $json]} {
    set text [read [open $json]]
    if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
        puts [join [regexp -all -inline {[^",\s]+} $list] " "]
        exit 0
    }
}

foreach path [lsort [glob rtl/*.v]] {
    set text [read [open $path]]
    regsub -all {//[^\n]*} $text "" text
    foreach {-> name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {
        set file_of($name) $path
    }
    set body($path) $text
}

set wanted [list $top]
set files {}
while {[llength $wanted]} {
    set wanted [lassign $wanted name]
    if {![info exists file_of($name)] || $file_of($name) in $files} continue
    lappend files $file_of($name)
    foreach {-> child} [regexp -all -inline {\m(\w+)\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*\(} $body($file_of($name))] {
        if {[info exists file_of($child)]} { lappend wanted $child }
    }
}
puts [join [lsort $files] " "]
