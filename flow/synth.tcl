yosys -import

set top $::env(TOP)
set out $::env(OUT)
set liberty $::env(SLOW_LIB)
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# kit cells and macros stay black boxes
read_liberty -lib $liberty
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
    if {$lib ne ""} { read_liberty -lib $lib }
}

read_verilog -defer {*}$::env(RTL_FILES)

# scratch runs only: PARAMETERS="MAC_LANES 8"
set chparam {}
if {[info exists ::env(PARAMETERS)]} {
    foreach {name value} $::env(PARAMETERS) { lappend chparam -chparam $name $value }
}
hierarchy -check -top $top {*}$chparam

synth -top $top -flatten -run :fine

# parallel-prefix carries: a ripple carry of 38 bits alone takes the whole core_clk period at slow
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top $top -run check: -noabc

# flops keep their rtl names for equivalence
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $liberty {*}$dont_use_args
opt -undriven
abc -liberty $liberty -D $::env(CLOCK_PERIOD_PS) {*}$dont_use_args
opt_clean

setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

tee -o $out/1_synth.stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
