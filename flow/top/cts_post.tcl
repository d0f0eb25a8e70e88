# Clock balance and timing repair behind the tree
set ::balance_parasitics placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Timing repair against the tree
# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
