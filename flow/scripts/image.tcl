# Picture of the routed tile from its DEF, without the supply straps, which would hide the cells

foreach lef $::env(TILE_IMAGE_LEFS) { read_lef $lef }
read_def $::env(TILE_DEF)

set options {}
foreach {control value} {{Nets/Power} false {Nets/Ground} false} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(TILE_IMAGE_RESOLUTION) {*}$options $::env(TILE_IMAGE)
