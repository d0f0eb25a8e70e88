# dfse_tile, functional mode (ps, fF)

# Clock
set period 941.176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan enable
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    # The layout flow leaves scan_en free so that shift paths get hold repair at this period. Its setup
    # belongs to the shift mode, where scan_en settles several slow shift cycles before capture.
    set_false_path -setup -from [get_ports scan_en]
} else {
    # scan_en is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Timing views leave the driver out, because the top's own cells drive these pins and the model
# writer would count the driver into every arc.
if {![info exists ::env(TILE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# The tile gets 40% of the period on each side and the spine the rest, counted from the mean clock
# arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.60 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
