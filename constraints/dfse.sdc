# dfse, functional mode (ps, fF)

# Clocks
# axi_clk is the half-rate copy of clk with rising edges aligned. Both are created without clock
# groups, so every transfer between the two domains is timed as a synchronous path.
set core_period 941.176
set axi_period 1882.353
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Timing views leave the driver out, because the model writer would count it into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Samples, west edge
set_input_delay {*}$core -max 612 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# Decisions, east edge
set_output_delay {*}$core -max 424 [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 753 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 753 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets
set_input_delay {*}$core -max 376 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 376 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# Scan ports
# Chains 0 to 31 run on clk, and chain 32 holds the AXI-domain flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 376 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 376 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max 376 [get_ports {scan_in[32]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$axi -max 376 [get_ports {scan_out[32]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[32]}]
