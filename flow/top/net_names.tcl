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
