# Clock balance and timing repair on the global routes
# The flow's own step repairs limits first, and on the top that cut 3,790 long bus wires with 16,041
# buffers, which overflowed the routes and cost 50 ps of setup. The limits already hold after the
# tree, so only setup and hold are repaired here, at both corners.

# The leaves are balanced again on the routes, whose clock wires differ from the placement's estimate.
set ::balance_parasitics global_routing
source [file join [file dirname [info script]] clock_balance.tcl]

# Setup repair changes only the cells of failing paths (GRT_REPAIR_ARGS). Left to size every cell
# together at its end, it reached +11.4 ps at SS and then ended at -27.9 ps, with 13,407 buffers on
# long bus wires that had met, in a run with the tiles' gated scan outputs (and likewise, -26.5 ps
# and 13,563 buffers, in a trial before it); in another trial it ended at +7.4 ps with none.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(GRT_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
