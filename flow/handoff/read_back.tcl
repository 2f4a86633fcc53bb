set_thread_count 1
source flow/handoff/read_common.tcl
set check "read_back $folder"

# kit abstracts
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$level eq "algenib"} {
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# netlist, linked
if {$level eq "algenib"} {
    read_view read_verilog $views/$folder/beam_channel.v
}
read_view read_verilog $views/$folder/$level.v
# the chip keeps its hierarchy, so that the constraints on partition pins find them
set hierarchy [expr {$level eq "algenib" ? "-hier" : ""}]
if {[catch {link_design {*}$hierarchy $level} message] || [ord::get_db_block] eq "NULL"} {
    fail "$level.v does not link: $message"
}
set block [ord::get_db_block]
puts "linked $folder: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# constraints of both modes, and the chip's additions for flat timing
# OpenROAD's hierarchical link leaves the nets that cross a partition's pins
# without parasitics on one side, so read_parasitics.tcl reads those in OpenSTA.
foreach mode {func shift} {
    read_view read_sdc $views/$folder/${level}_$mode.sdc
    if {$level eq "algenib"} {
        read_view read_sdc $views/$folder/algenib_flat_$mode.sdc
    }
}

# abstract: every port a pin, each of the die's signal pins on a bond pad
set ports {}
foreach term [$block getBTerms] { lappend ports [$term getName] }
read_view read_lef $views/$folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { fail "$level.lef holds no macro $level" }
set pins {}
set supplies {}
set faults {}
foreach term [$master getMTerms] {
    lappend pins [$term getName]
    if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] }
    if {$level ne "algenib" || [$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
            set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
            if {[[$box getTechLayer] getName] ne "TopMetal2" || $width != 70 || $height != 70} {
                lappend faults "pin [$term getName] has a shape of $width x $height um on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach port $ports {
    if {$port ni $pins} { lappend faults "port $port has no pin in $level.lef" }
}
foreach pin $pins {
    if {$pin ni $ports && $pin ni $supplies} { lappend faults "pin $pin of $level.lef is no port of the netlist" }
}
if {[llength $faults]} { fail "[llength $faults] faults in $level.lef, first: [lindex $faults 0]" }
puts [format "abstract %s: %.2f x %.2f um, %d pins (supplies %s), every port a pin" $folder \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $pins] [join $supplies {, }]]
puts "PASS read_back $folder"
