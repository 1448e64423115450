# Scan shift mode
source /opt/signoff/sdc.tcl

set port_driver sg13g2_buf_4
set port_load 0.010
set shift_period 40.0
set tester_budget [expr {0.25 * $shift_period}]

# Clocks
# The tester drives every clock from its own port at the shift rate.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
create_clock -name clk_tdec -period $shift_period [get_ports clk_tdec]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan enable selects the chains and opens every clock gate through its test pin.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_inputs]
set_load $port_load [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk_core interfaces and chains 0 to 5
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {demap_valid demap_data[*] demap_index[*] demap_kind[*] demap_last sf_strobe sf_subframe[*] sf_sfn[*] dci_ready mtch_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {demap_ready dci_valid dci_data[*] dci_last mtch_tvalid mtch_tdata[*] mtch_tkeep[*] mtch_tlast mtch_tdest[*] mtch_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -min 0.0 $core_inputs
set_input_delay {*}$outside -max $tester_budget $core_inputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max $tester_budget $core_outputs

# clk_tdec interface and chain 7
set outside [at_mean_arrival clk_tdec]
set tdec_inputs [get_ports {tdec_valid tdec_data[*] tdec_first tdec_last scan_in[7]}]
set tdec_outputs [get_ports {tdec_ready scan_out[7]}]
set_input_delay {*}$outside -min 0.0 $tdec_inputs
set_input_delay {*}$outside -max $tester_budget $tdec_inputs
set_output_delay {*}$outside -min 0.0 $tdec_outputs
set_output_delay {*}$outside -max $tester_budget $tdec_outputs

# clk_reg interface and chain 6
set outside [at_mean_arrival clk_reg]
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready scan_in[6]}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq scan_out[6]}]
set_input_delay {*}$outside -min 0.0 $csr_inputs
set_input_delay {*}$outside -max $tester_budget $csr_inputs
set_output_delay {*}$outside -min 0.0 $csr_outputs
set_output_delay {*}$outside -max $tester_budget $csr_outputs

# Resets
# The reset ports are held inactive through a shift and switch only between loads, so their
# paths into registers are bounded to one core period and lose their hold check. Paths through
# a clear pin to a port are timed against the tester's budget by the project's reset-path check
# (make check-reset-paths), not here, because the clear-to-output arcs are off in OpenSTA.
set resets [get_ports {rst_core_n rst_reg_n rst_tdec_n}]
foreach {port clock} {rst_core_n clk_core rst_reg_n clk_reg rst_tdec_n clk_tdec} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $port]
}
set_max_delay -ignore_clock_latency 8.0 -from $resets -to [all_registers]
set_false_path -hold -from $resets

# Crossings to and from clk_tdec
# clk_tdec stays asynchronous to the other clocks on the tester, so each crossing keeps its
# functional bound of one core period and drops its hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_tdec] -to [get_clocks {clk_core clk_reg}]
set_false_path -hold -from [get_clocks clk_tdec] -to [get_clocks {clk_core clk_reg}]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks {clk_core clk_reg}] -to [get_clocks clk_tdec]
set_false_path -hold -from [get_clocks {clk_core clk_reg}] -to [get_clocks clk_tdec]
