# setup at slow, hold at both: the fast views are read beside the slow ones that common.tcl read
proc define_corners {} {
    global kit fast_stdcell_lib macro_masters fast_macro_corner extra_libs fast_extra_libs
    set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set fast_libs [list $kit/sg13g2_stdcell/lib/$fast_stdcell_lib.lib]
    foreach macro $macro_masters {
        lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        lappend fast_libs $kit/sg13g2_sram/lib/${macro}_$fast_macro_corner.lib
    }
    lappend slow_libs {*}$extra_libs
    lappend fast_libs {*}$fast_extra_libs
    foreach lib $fast_libs {
        read_liberty $lib
    }
    define_scene slow -mode default -liberty $slow_libs
    define_scene fast -mode default -liberty $fast_libs
}

# parasitics from the kit's extraction rules, for both corners; timing sees them only once read back
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
