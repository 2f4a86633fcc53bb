set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(LEVEL)
set views $::env(VIEWS)
# a metal revision keeps the design name in a folder of its own
set folder $level
if {[info exists ::env(FOLDER)] && $::env(FOLDER) ne ""} { set folder $::env(FOLDER) }

proc fail {reason} {
    puts "FAIL $::check: $reason"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} { fail "no view at $path" }
    return $path
}

proc read_view {command path args} {
    if {[catch {$command {*}$args [need $path]} message]} {
        fail "$command $path: [lindex [split $message "\n"] 0]"
    }
    puts "read $path"
}

# kit at slow; the link needs no other corner
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "algenib"} {
    lappend macros RM_IHPSG13_2P_512x32_c2_bm_bist
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
