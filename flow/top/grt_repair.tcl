# Clock balance and timing repair on the global routes
# The flow's own step repairs limits first, and on the top that cut 3,790 long bus wires with 16,041
# buffers, which overflowed the routes and cost 50 ps of setup. The limits already hold after the
# tree, so only setup and hold are repaired here, at both corners.

# The leaves are balanced again on the routes, whose clock wires differ from the placement's estimate.
set ::balance_parasitics global_routing
source [file join [file dirname [info script]] clock_balance.tcl]

# The repair's finishing step is left out. On the layout with the scan inputs at the die's ends and
# the denser M8/M9 grid, it took the slow corner from +4.9 ps to -26.5 ps, inserting 13,563 buffers
# on long bus wires, and setup then ended at -35.1 ps after hold repair. Without it the same
# database ended the setup repair at +7.4 ps. On the layout before, the step had gained 1.2 ps.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
