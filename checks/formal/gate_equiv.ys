# reference unit
read_liberty -lib $SRAM_LIBS
read_verilog -sv -formal $REFERENCE_FILES
hierarchy -check -top gold
proc
flatten
memory_map
opt_clean
expose -evert t:RM_IHPSG13_*
opt_clean
design -stash gold

# gated unit
read_liberty -lib $SRAM_LIBS
read_verilog -sv $GATED_FILES
hierarchy -check -top gate
proc
flatten
memory_map
opt_clean
expose -evert t:RM_IHPSG13_*
opt_clean
design -stash gate

# miter on one global clock
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
clk2fflogic
opt_clean
write_rtlil $OUT/miter.il
