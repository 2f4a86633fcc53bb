yosys -import

set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# kit cells and macros stay black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog -defer {*}$::env(RTL_FILES)
hierarchy -check -top $top

# one flop cell for each always block and register, with its enable found
proc_clean
yosys proc
setattr -set keep 1 {w:[!$]*}
flatten
opt_clean
memory_collect
memory_map
opt_clean
opt_expr
opt_merge
opt_dff -nosdff
opt_merge
opt_dff -nosdff
opt_clean
write_json $out
