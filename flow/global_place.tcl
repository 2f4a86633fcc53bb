source $::env(FLOW_DIR)/common.tcl

read_db [stage_db 4_pdn]
read_constraints $::env(SDC)
layer_rc
set_routing_layers -signal Metal2-$max_signal_layer

# timing-driven placement is off: it crashes on this kit
global_placement -density $place_density

# a buffer at every port that switches, so that no port meets logic directly; the tool leaves out ports
# under case analysis (test_mode, scan_en) and clocks
buffer_ports -inputs -outputs -buffer_cell $port_buffer

source $::env(FLOW_DIR)/capture_band.tcl
place_capture_flops

source $::env(FLOW_DIR)/scan_stitch.tcl

source $::env(FLOW_DIR)/spare_cells.tcl
set spares [place_spare_cells]

source $::env(FLOW_DIR)/tie_share.tcl
share_ties sg13g2_tiehi L_HI $tie_fanout $tie_square
share_ties sg13g2_tielo L_LO $tie_fanout $tie_square
protect_spare_cells $spares

check_macros

# every endpoint constrained in this mode; an endpoint that only a set_max_delay bounds counts as timed
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -loops -verbose
set setup_report [utl::redirectStringEnd]
set findings {}
foreach line [split $setup_report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![catch {get_pins $name} pins] && [llength $pins]} {
        set paths [find_timing_paths -to $pins -path_delay max]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} continue
    }
    if {[string trim $line] ne "" && ![regexp {^Warning: There (is|are)} $line]} { lappend findings $line }
}
if {[llength $findings]} {
    puts $setup_report
    error "check_setup is not clean: [join [lrange $findings 0 9] {, }]"
}

write_db [stage_db 5_gplace]
