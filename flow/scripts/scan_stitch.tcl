# Scan chains stitched by location

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

# Flops in stripes of equal count from west to east, one chain a stripe. Inside a stripe the chain runs
# north on its west half and back south on its east half, so that both ends lie near the south edge
# where the scan pins are.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} { utl::error FLW 911 "scan: $total flops for $chain_count chains" }

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [concat $north $south]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output takes the last flop. Where an output buffer stands at the port, its input
    # moves to that flop. Otherwise a buffer is put at the port, because the flop's net also feeds
    # logic, and every port that switches needs a buffer of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set old $port_net
        $port disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        $port connect $buffered
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
    }
    remove_unread_driver $old
    lappend lengths [llength $order]
}

utl::info FLW 912 "scan: $chain_count chains of [join $lengths { }] flops"
