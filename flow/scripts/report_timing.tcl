# Timing of a saved stage at one corner and in one mode

set corner $::env(TILE_CORNER)
foreach library $::env(TILE_LIBS_$corner) { read_liberty $library }
read_db $::env(TILE_DB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]

# Parasitics of the stage
switch $::env(TILE_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        # Timing sees extracted wires only once they come back through SPEF.
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(TILE_REPORT).spef
        read_spef $::env(TILE_REPORT).spef
        file delete $::env(TILE_REPORT).spef
    }
    default { read_spef $::env(TILE_PARASITICS) }
}

set stem $::env(TILE_REPORT)
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $stem.setup.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $stem.hold.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt

# Cells, area and the SLVT share
# Taps and fill count in the utilization only, as they carry no logic.
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match TAPCELL* [$master getName]]} { set tap_area [expr {$tap_area + $size}] }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $stem.txt w]
puts $summary [format "SUMMARY corner=%s mode=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f cells=%d area_um2=%.1f utilization_pct=%.1f slvt_pct=%.2f" \
    $corner $::env(TILE_MODE) $setup $tns $hold $hold_tns $cells $area [expr {100.0 * ($area + $tap_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $summary
