# Die or core of dfse from the tile's LEF: prints "x0 y0 x1 y1" in um
lassign $argv lef_file area
set lef [open $lef_file]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef] -> tile_width tile_height
close $lef

set width [expr {2 * $env(TOP_EDGE_X) + 8 * $tile_width + 6 * $env(TOP_CHANNEL) + $env(TOP_CENTRE_CHANNEL)}]
set height [expr {2 * $env(TOP_EDGE_Y) + 2 * $tile_height + $env(TOP_SPINE_HEIGHT)}]
set margin [expr {$area eq "core" ? $env(TOP_CORE_MARGIN) : 0}]
puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
