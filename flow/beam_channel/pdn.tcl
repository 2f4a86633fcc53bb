source $::env(FLOW_DIR)/common.tcl

read_db [stage_db 3_scan]

# supplies: cells, and the SRAMs' core and array supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails joined straight to TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAMs: their supplies run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1
foreach macro $macro_masters {
    define_pdn_grid -macro -name $macro -cells $macro -halo $macro_halo -grid_over_boundary
    add_pdn_stripe -grid $macro -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
    add_pdn_connect -grid $macro -layers {Metal4 Metal5}
    add_pdn_connect -grid $macro -layers [list Metal5 $supply_pin_layer]
}

pdngen

# every supply pin on a net, and each net reaching its pins
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "unconnected supply pins: [lrange $unconnected 0 9] ([llength $unconnected] in all)"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_db 4_pdn]
