# Tile placement
# Tile t sits in column t div 2, north of the spine for even t and south for odd t. North tiles are
# R0 and south tiles MX, so every tile faces the spine with its pin edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set grid $::env(TOP_GRID)

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    regexp {(\d+)\D*$} [$inst getName] -> tile
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    # The top's outline is fixed for this tile size
    lassign $::env(TOP_TILE_SIZE) fixed_width fixed_height
    if {abs($width - $fixed_width) > 0.0005 || abs($height - $fixed_height) > 0.0005} {
        error "tile [$master getName] is $width x $height um, the top's fixed outline takes $fixed_width x $fixed_height"
    }
    set column [expr {$tile / 2}]

    set x [expr {$::env(TOP_EDGE_X) + $column * ($width + $::env(TOP_CHANNEL))}]
    if {$column >= 4} {
        set x [expr {$x + $::env(TOP_CENTRE_CHANNEL) - $::env(TOP_CHANNEL)}]
    }
    set x [expr {round($x / $grid) * $grid}]
    if {$tile % 2 == 0} {
        set y [expr {$die_height - $::env(TOP_EDGE_Y) - $height}]
        set orientation R0
    } else {
        set y $::env(TOP_EDGE_Y)
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
