# usage: openroad -no_init -exit flow/power/connections.tcl with ODB and OUT set
read_db $::env(ODB)

set table [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $table [join [list [$inst getName] $master [$mterm getName] [$mterm getIoType] [$net getName]] \t]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $table [join [list PORT PORT [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $table
