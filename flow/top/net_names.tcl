# Net names apart from instance names
# The trunk and delay scripts name each buffer's output net after the buffer. A SPEF that holds a
# net and an instance of one name is read with that net's wires lost (STA-1652), which left sign-off
# timing the clock trunk without wires. Such nets take a suffix before any SPEF or DEF is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_y
        incr renamed
    }
}
utl::info FLW 991 "names: $renamed nets renamed apart from instances"

# A net that keeps a port's name after the port moved to another net (the tile chains' last nets,
# which the scan stitch hands to the spine's flops) reads as that port in the netlist, with two
# drivers. Such nets take a suffix too.
set ported 0
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename [$net getName]_chain
        incr ported
    }
}
utl::info FLW 992 "names: $ported nets renamed apart from ports they no longer reach"
