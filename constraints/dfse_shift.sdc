# dfse, scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 100 MHz with rising edges aligned, and stay timed together as in func.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $period [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan enable
# scan_en is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set budget 4000

# Core-domain ports
set core_inputs [get_ports {smp_* rst_n}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max $budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# Chains 0 to 31 run on clk, and chain 32 holds the AXI-domain flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max $budget [get_ports {scan_in[32]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$axi -max $budget [get_ports {scan_out[32]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[32]}]
