# Pin constraints of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set tile_height [expr {[[[ord::get_db] findMaster dfse_tile] getHeight] / double($dbu)}]

# Spine span, less the tiles' halos
set spine_bottom [expr {$::env(TOP_EDGE_Y) + $tile_height + $::env(TOP_TILE_HALO)}]
set spine_top [expr {$die_height - $::env(TOP_EDGE_Y) - $tile_height - $::env(TOP_TILE_HALO)}]
set spine_span [format "%.3f-%.3f" $spine_bottom $spine_top]

# Samples enter at the west end and decisions leave at the east end, each bus in bit order
set samples [concat [lsort -dictionary [lmap port [get_ports smp_data*] {get_name $port}]] smp_valid]
set decisions [concat [lsort -dictionary [lmap port [get_ports dec_data*] {get_name $port}]] dec_valid]
set_io_pin_constraint -region left:$spine_span -pin_names $samples
set_io_pin_constraint -group -order -pin_names $samples
set_io_pin_constraint -region right:$spine_span -pin_names $decisions
set_io_pin_constraint -group -order -pin_names $decisions

# Clocks, resets, AXI, scan_en, the scan outputs and the AXI chain's scan input enter at the south
# edge in the centre channel
set centre [expr {$die_width / 2}]
set half_channel [expr {$::env(TOP_CENTRE_CHANNEL) / 2 - 0.5}]
set south_span [format "%.3f-%.3f" [expr {$centre - $half_channel}] [expr {$centre + $half_channel}]]
set south [lmap port [get_ports {clk axi_clk rst_n axi_rst_n s_axi_* scan_en scan_out* scan_in[32]}] {get_name $port}]
set_io_pin_constraint -region bottom:$south_span -pin_names $south

# The scan inputs of the tile chains enter at the south edge under the half rows' first tiles, at
# the west and east ends, since the chains run from there to the centre. From the centre channel
# they would cross half the die to reach those tiles.
set tile_width [expr {[[[ord::get_db] findMaster dfse_tile] getWidth] / double($dbu)}]
set west_span [format "%.3f-%.3f" $::env(TOP_EDGE_X) [expr {$::env(TOP_EDGE_X) + $tile_width}]]
set east_span [format "%.3f-%.3f" [expr {$die_width - $::env(TOP_EDGE_X) - $tile_width}] \
    [expr {$die_width - $::env(TOP_EDGE_X)}]]
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain < 16} { lappend west_scan "scan_in\[$chain\]" } else { lappend east_scan "scan_in\[$chain\]" }
}
set_io_pin_constraint -region bottom:$west_span -pin_names $west_scan
set_io_pin_constraint -region bottom:$east_span -pin_names $east_scan
