# Pictures of the placed top from its DEF: the whole die, a small copy, and the spine's west end
# The grid's wires and pins are taken out of the pictures, since they would hide the cells.

foreach lef $::env(TOP_IMAGE_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -resolution 0.5 $::env(TOP_IMAGE)
save_image -resolution 1.5 $::env(TOP_IMAGE_SMALL)

set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] / double($dbu) - 10}]
set top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] / double($dbu) + 10}]
save_image -resolution 0.05 -area [list 0 $bottom 120 $top] $::env(TOP_IMAGE_WEST)
