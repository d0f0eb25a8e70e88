# Hand-off views of the routed tile at one corner: Liberty, and at SS the LEF and netlist

set corner $::env(TILE_CORNER)
foreach library $::env(TILE_LIBS_$corner) { read_liberty $library }
read_db $::env(TILE_DB)

# The timing model counts from the tile's pins, so the SDC is read without the port driver.
set ::env(TILE_VIEWS) 1
# scan_en is left free, as in the layout flow: under the functional mode's case analysis the scan
# outputs' AND gates are constant, and the model would lose the clock's arcs to scan_out, which the
# shift mode and the scan paths between tiles need. Sign-off holds scan_en by each mode's own SDC.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set views $::env(TILE_VIEWS_DIR)
# The wires are OpenROAD's extraction of the final DEF, with the platform's via resistances, which
# sign-off, the final reports and the hand-off's SPEF read too. One extraction serves every corner.
read_spef $::env(TILE_SPEF)

write_timing_model -library_name dfse_tile_$corner $views/dfse_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dfse_tile.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/dfse_tile.v
}
