read_db $::env(DB)

# bond pads are layout only and have no simulation model
set layout_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match bondpad* [$master getName]]} {
            lappend layout_only [$master getName]
        }
    }
}

write_verilog -remove_cells $layout_only $::env(NETLIST)
