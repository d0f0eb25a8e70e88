# Buffers at inputs of the routed top, routed in place (laypnr's follow_edits)
# An input gets a buffer where it meets logic with none, which sign-off asks of every port, and
# where it misses hold at FF with setup to spare at SS. One BUFx2 gives about 12 ps at FF and 20 ps
# at SS, so an input needs 30 ps of setup slack for it.
foreach library $::env(TOP_LIBS) { read_liberty $library }
read_db $::env(TOP_DB)
set block [ord::get_db_block]

proc slacks {file} {
    set result {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set result {*}$line }
    }
    close $handle
    return $result
}
set hold [slacks $::env(TOP_HOLD_LIST)]
set setup [slacks $::env(TOP_SETUP_LIST)]

follow_edits
set added {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} { continue }
    set name [$port getName]
    set net [$port getNet]
    if {$net eq "NULL" || ![dict exists $hold $name]} { continue }
    set loads [$net getITerms]
    set buffered [expr {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    set short [expr {[dict get $hold $name] < $::env(TOP_ECO_HOLD_MARGIN) && [dict get $setup $name] > 30}]
    if {$buffered && !$short} { continue }
    if {$buffered} {
        # For hold the buffer goes beside the input's one load, so that it drives no long wire.
        set load [lindex $loads 0]
        lassign [$load getAvgXY] found x y
        insert_buffer -buffer_cell $::env(TOP_ECO_BUFFER) \
            -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_buffer -net_name eco_net
    } else {
        insert_buffer -buffer_cell $::env(TOP_ECO_BUFFER) -net [get_nets [$net getName]] \
            -buffer_name eco_buffer -net_name eco_net
    }
    lappend added $name
}
set result [follow_edits -detailed]
utl::info FLW 995 "eco: [llength $added] input buffers, $result"

# The in-place route takes the fill cells out, and every row must be filled again so that its
# n-well reaches a tap.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
write_db $::env(TOP_FINAL).odb
write_def $::env(TOP_FINAL).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_FINAL).v
