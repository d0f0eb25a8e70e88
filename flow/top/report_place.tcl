# Placed top: slow-corner timing, spine utilization, and the DEF for pictures and early sign-off

foreach library $::env(TOP_LIBS) { read_liberty $library }
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

set reports $::env(TOP_REPORTS)
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_paths_end.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# Spine utilization: standard cells over the rows, which lie in the spine alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
set spine_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set spine_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set spine [open $reports/place_spine.txt w]
puts $spine [format "spine rows %.2f um to %.2f um, height %.2f um" \
    [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}] \
    [expr {($spine_top - $spine_bottom) / double($dbu)}]]
puts $spine [format "standard cells %d, area %.1f um2, row area %.1f um2, utilization %.1f%%" \
    $cells $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
close $spine

write_def $::env(TOP_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(TOP_VERILOG)
