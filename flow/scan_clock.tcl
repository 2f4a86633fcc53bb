# the clock port that a register's clock pin traces back to, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set input A }
            sg13g2_buf_* - sg13g2_dlygate* { set input A }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
            default { error "clock of [[$iterm getInst] getName] passes $master [$inst getName]" }
        }
        set net [[$inst findITerm $input] getNet]
    }
    error "clock of [[$iterm getInst] getName] reaches no port"
}
