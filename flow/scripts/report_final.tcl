# Timing of a final layout at one corner and in one mode, in OpenROAD from its DEF and the SPEF of
# OpenROAD's extraction, as sign-off times it
foreach lef $::env(FINAL_LEFS) { read_lef $lef }
foreach library $::env(FINAL_LIBS) { read_liberty $library }
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)
# The SDC comes after the wires, since its budgets read the tree's arrivals.
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]

set stem $::env(FINAL_REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.setup.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stem.hold.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.hold.txt

set setup [expr {[worst_slack -max] * 1.0}]
set hold [expr {[worst_slack -min] * 1.0}]
set summary [format "SUMMARY corner=%s mode=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
    $::env(FINAL_CORNER) $::env(FINAL_MODE) $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
set out [open $stem.txt w]
puts $out $summary
close $out
puts $summary
