# Netlist edits shared by the scan steps

# Removes a tie, buffer or inverter whose net nothing reads any more, and those behind it. Other
# drivers stay for the equivalence check to see.
proc remove_unread_driver {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} { return }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread_driver $input }
}
