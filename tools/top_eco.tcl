# Buffers at inputs of the routed top, and slower registers behind inputs short of hold, routed in
# place (laypnr's follow_edits)
# The slacks come from OpenROAD's wires, since laypnr's own extraction read hold at the sample inputs
# 20 ps better than sign-off, whose figures OpenROAD's give to 0.1 ps (run top 106). An input gets a
# buffer where it meets logic with none, which sign-off asks of every port, and where it misses the
# hold margin at FF with setup to spare at SS: one BUFx2 at a sample input gave 9 to 14 ps of hold
# at FF and cost 18 to 28 ps of setup at SS, so it needs 30 ps of setup slack. An input with less
# setup slack that misses hold has its register swapped for SDFHx4, whose hold time is shorter:
# 5.8 ps more hold at FF for 13 ps of setup at SS at smp_data[590], so it needs 16 ps of setup.
foreach library $::env(TOP_LIBS) { read_liberty $library }
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set db [ord::get_db]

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
if {[dict size $hold] == 0 || [dict size $setup] == 0} { utl::error FLW 996 "eco: empty slack lists" }

# Every register that an input reaches through buffers alone: smp_valid reaches twenty through a
# buffer tree, and each of them may miss hold
proc registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        if {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

follow_edits
set added {}
set swapped {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} { continue }
    set name [$port getName]
    set net [$port getNet]
    if {$net eq "NULL" || ![dict exists $hold $name]} { continue }
    # A port is buffered when buffers alone load it: repair splits a wide input, such as smp_valid to
    # its twenty registers, into a few buffers, and another buffer in front cost smp_valid 31 ps.
    set loads [$net getITerms]
    set buffered [expr {[llength $loads] > 0}]
    foreach load $loads {
        if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} { set buffered 0 }
    }
    set short [expr {[dict get $hold $name] < $::env(TOP_ECO_HOLD_MARGIN)}]
    set room [dict get $setup $name]
    if {$buffered && $short && $room <= 30} {
        if {[dict get $hold $name] < $::env(TOP_ECO_SWAP_BELOW) && $room > 16} {
            foreach register [registers_behind $net] {
                if {[[$register getMaster] getName] ne $::env(TOP_ECO_REGISTER)} {
                    replace_cell [$register getName] $::env(TOP_ECO_REGISTER)
                    lappend swapped [$register getName]
                }
            }
        }
        continue
    }
    if {$buffered && !$short} { continue }
    if {$buffered && [llength $loads] > 1} { continue }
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
utl::info FLW 995 "eco: [llength $added] input buffers, [llength $swapped] registers swapped, $result"

# The in-place route takes the fill cells out, and every row must be filled again so that its
# n-well reaches a tap.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
write_db $::env(TOP_FINAL).odb
write_def $::env(TOP_FINAL).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_FINAL).v
