# Pictures of the placed top from its DEF: the whole die with the spine's placement density, a small
# copy, and the spine's west end cell by cell
# Cells are too small to show at the scale of the die, so the whole-die pictures draw the density
# map instead, and none draws the power grid.

foreach lef $::env(TOP_IMAGE_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

set options {}
foreach {control value} {{Nets/Power} false {Nets/Ground} false {Heat Maps/Placement Density} true} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.5 {*}$options $::env(TOP_IMAGE)
save_image -resolution 1.5 {*}$options -display_option {{Misc/Instances/Names} false} $::env(TOP_IMAGE_SMALL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] / double($dbu) - 10}]
set top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] / double($dbu) + 10}]
save_image -resolution 0.05 -area [list 0 $bottom 120 $top] -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} $::env(TOP_IMAGE_WEST)
