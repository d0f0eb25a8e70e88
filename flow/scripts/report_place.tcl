# Placed tile: slow-corner timing, utilization, and the DEF and netlist for early sign-off and equivalence

foreach library $::env(TILE_LIBS) { read_liberty $library }
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

set reports $::env(TILE_REPORTS)
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $reports/place_paths_end.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_def $::env(TILE_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(TILE_VERILOG)
