# Hand-off views of the routed top at one corner: Liberty, and at SS the LEF and netlist

set corner $::env(TOP_CORNER)
foreach library $::env(TOP_LIBS_$corner) { read_liberty $library }
read_db $::env(TOP_DB)

# The timing model counts from the top's pins, so the SDC is read without the port driver.
set ::env(TOP_VIEWS) 1
# scan_en is left free, as in the layout flow: under the functional mode's case analysis the scan
# outputs' AND gates are constant, and the model would lose the clock's arcs to scan_out, which the
# shift mode and the scan paths between tiles need. Sign-off holds scan_en by each mode's own SDC.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set views $::env(TOP_VIEWS_DIR)
# The wires are OpenROAD's extraction of the final DEF, with the platform's via resistances, which
# sign-off, the final reports and the hand-off's SPEF read too. One extraction serves every corner.
read_spef $::env(TOP_SPEF)

write_timing_model -library_name dfse_$corner $views/dfse_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dfse.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/dfse.v
}
