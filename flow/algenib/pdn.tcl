source $::env(FLOW_DIR)/common.tcl

read_db [stage_db 2_1_floorplan]
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the 40 um between pads and core, fed by the core supply pads;
# TopMetal2 straps cross the whole core, TopMetal1 straps and Metal1 rails serve
# the top's own regions, since the partitions obstruct TopMetal1 with their grids
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
    -spacing $strap_tm2_width -offset 5 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells beam_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# output FIFO: Metal5 straps across its Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name fifo -macro -cells $fifo_master -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# the grid is kept for inspection even when a check below fails
write_db [stage_db 2_floorplan_unchecked]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(BUILD)/reports/grid_$net.rpt
}
file rename -force [stage_db 2_floorplan_unchecked] [stage_db 2_floorplan]
