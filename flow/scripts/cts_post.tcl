# Timing repair behind the clock tree

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
