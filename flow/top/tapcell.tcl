# Rows and taps
# Rows are kept only in the spine, between the two rows of tiles, so that every standard cell of the
# top is placed there and the channels stay free for wiring. tapcell then clears the tiles' halos.

set block [ord::get_db_block]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(TOP_TILE_HALO) -halo_width_y $::env(TOP_TILE_HALO)
