# Timing repair on extracted parasitics, run by the flow after detailed routing (POST_DETAIL_ROUTE_TCL)

# Setup, hold and limits are checked once more on the routed wires, and any miss is mended with new
# routes for the nets it touches. The design from before the repair is kept beside it.
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $rules]
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
