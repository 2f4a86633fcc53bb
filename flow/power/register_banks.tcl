yosys -import

set top $::env(TOP)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# STEP banks: one flop cell for each always block and register, flat, with its enable found
# STEP find: the same with the hierarchy kept, for the load conditions
# STEP write: the find step's design, its enables on named wires, as Verilog for the bench
if {$::env(STEP) eq "write"} {
    read_json $::env(IN)
    hierarchy -top $top
    write_verilog -noattr $::env(OUT)
} else {
    # kit cells and macros stay black boxes
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    }
    read_verilog -defer {*}$::env(RTL_FILES)
    hierarchy -check -top $top

    proc_clean
    yosys proc
    if {$::env(STEP) eq "banks"} {
        setattr -set keep 1 {w:[!$]*}
        flatten
        opt_clean
    }
    memory_collect
    memory_map
    opt_clean
    opt_expr
    opt_merge
    opt_dff -nosdff
    opt_merge
    opt_dff -nosdff
    opt_clean
    write_json $::env(OUT)
}
