# Scan outputs of the routed tile gated with scan_en, routed in place (laypnr's follow_edits)
# Each scan_out pin is driven by a buffer of its own from its chain's last flop. An AND gate with
# scan_en goes in ahead of that buffer, so that the pin stays low in functional operation, as the RTL
# ties it, and is never unknown after reset, although most chains end on flops without reset. The
# buffer stays, since sign-off wants a buffer between every port and its logic. The gate's scan_en
# input comes from the net of scan_en's buffer tree that has a load nearest to it.
foreach library $::env(TILE_LIBS) { read_liberty $library }
read_db $::env(TILE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Nets of scan_en's tree, with the places of their loads
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { utl::error FLW 980 "eco: no scan_en port" }
set enable_nets [tree_nets [$enable_port getNet]]

proc nearest_enable {x y} {
    set best ""
    set best_distance inf
    foreach net $::enable_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            lassign [$iterm getAvgXY] found px py
            if {!$found} { continue }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

follow_edits
set gated {}
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 981 "eco: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    set from [$buffer_input getNet]
    lassign [$driver getLocation] x y
    set enable [nearest_enable $x $y]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block [$db findMaster $::env(TILE_ECO_GATE)] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated_net
    $buffer_input disconnect
    $buffer_input connect $gated_net
    $gate setOrient [$driver getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gated "scan_out\[$chain\]:[$enable getName]"
    incr chain
}
if {$chain == 0} { utl::error FLW 982 "eco: no scan_out port" }
set result [follow_edits -detailed]
utl::info FLW 983 "eco: $chain scan outputs gated ($gated), $result"

# The in-place route takes the fill cells out; every row is filled again so that its n-well reaches
# a tap.
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement
write_db $::env(TILE_FINAL).odb
write_def $::env(TILE_FINAL).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TILE_FINAL).v
