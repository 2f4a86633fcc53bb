read_rtlil $OUT/miter_paired.il
hierarchy -top miter
$INITIAL_STATE
opt_clean
techmap
opt -fast

# an x constant is taken as 0 on both sides
setundef -zero
aigmap
opt_clean
stat
write_aiger -zinit -map $OUT/miter.aim $OUT/miter.aig
