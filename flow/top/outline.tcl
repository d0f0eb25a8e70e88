# Die or core of dfse from the tile's size: prints "x0 y0 x1 y1" in um. Run when the tile outline changes;
# flow/top/config.mk holds its figures as fixed settings.
#   TOP_TILE_SIZE="110.052 126.360" TOP_EDGE_X=... tclsh flow/top/outline.tcl die
lassign $argv area
lassign $env(TOP_TILE_SIZE) tile_width tile_height

set width [expr {2 * $env(TOP_EDGE_X) + 8 * $tile_width + 6 * $env(TOP_CHANNEL) + $env(TOP_CENTRE_CHANNEL)}]
set height [expr {2 * $env(TOP_EDGE_Y) + 2 * $tile_height + $env(TOP_SPINE_HEIGHT)}]
set margin [expr {$area eq "core" ? $env(TOP_CORE_MARGIN) : 0}]
puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
