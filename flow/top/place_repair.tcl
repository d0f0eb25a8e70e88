# Setup repair on the legal placement
# Repair during placement sees the buses only by estimate, and its buffer chains on the long sample
# and decision wires miss by about 90 ps. A round on the legal placement closes them before the tree.
source $::env(LAYER_PARASITICS_FILE)
# The detailed placement step bars no cells itself, so the flow's list is set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
