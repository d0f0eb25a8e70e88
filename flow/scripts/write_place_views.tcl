# Early views of the placed tile at one corner, on estimated wires, for the top's early checks

set corner $::env(TILE_CORNER)
foreach library $::env(TILE_LIBS_$corner) { read_liberty $library }
read_db $::env(TILE_DB)

# Ideal clock and placement wires: these views stand in only until the routed tile's exist.
set ::env(TILE_VIEWS) 1
read_sdc $::env(TILE_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

set views $::env(TILE_VIEWS_DIR)
write_timing_model -library_name dfse_tile_$corner $views/dfse_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dfse_tile.lef
}
