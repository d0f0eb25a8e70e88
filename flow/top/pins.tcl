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

# Clocks, resets, AXI and scan enter at the south edge in the centre channel
set centre [expr {$die_width / 2}]
set half_channel [expr {$::env(TOP_CENTRE_CHANNEL) / 2 - 0.5}]
set south_span [format "%.3f-%.3f" [expr {$centre - $half_channel}] [expr {$centre + $half_channel}]]
set south [lmap port [get_ports {clk axi_clk rst_n axi_rst_n s_axi_* scan_*}] {get_name $port}]
set_io_pin_constraint -region bottom:$south_span -pin_names $south
