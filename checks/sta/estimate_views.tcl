foreach name {DB OUT LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# netlist and parasitics where signoff writes a level's final views
file mkdir $::env(OUT)/layout $::env(OUT)/parasitics
write_verilog $::env(OUT)/layout/final.v
set spef $::env(OUT)/parasitics/slow_1p08V_125C.spef
if {[info exists ::env(GLOBAL_ROUTING)] && $::env(GLOBAL_ROUTING)} {
    estimate_parasitics -global_routing -spef_file $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}

# The estimate has one set of layer RC, so the fast corner gets the same
# parasitics; only extraction tells the corners apart.
file copy -force $spef $::env(OUT)/parasitics/fast_1p32V_m40C.spef
