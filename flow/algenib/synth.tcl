yosys -import

set out $::env(OUT)
set liberty $::env(SLOW_LIB)
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# kit cells, pads and SRAMs stay black boxes
read_liberty -lib $liberty
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}

# beam_channel is hardened on its own, so only its ports are read here
read_slang --top algenib --blackboxed-module beam_channel {*}$::env(RTL_FILES)
hierarchy -check -top algenib

# every pad stays, scan pads too, whose chains the flow stitches later
setattr -set keep 1 t:sg13g2_IOPad*

synth -top algenib -flatten -run :fine

# parallel-prefix carries, as in the partition: the 40-bit time and window-end adders ripple otherwise
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top algenib -run check: -noabc

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $liberty {*}$dont_use_args

# Flops are named after their registers once mapped, since the mapper rebuilds
# every synchronous-reset flop as a new cell.
splitnets
yosys rename -wire -move-to-cell t:sg13g2_df* t:sg13g2_sdf*
opt -undriven
abc -liberty $liberty -D $::env(CLOCK_PERIOD_PS) {*}$dont_use_args
opt_clean

setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert

# the partition's view has no parameter
setparam -unset MAC_LANES t:beam_channel

set stat_libs [list -liberty $liberty]
foreach lib $::env(MACRO_LIBS) { lappend stat_libs -liberty $lib }
tee -o $out/1_synth.stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
