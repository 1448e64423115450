# Functional mode
source /opt/signoff/sdc.tcl

set port_driver sg13g2_buf_4
set port_load 0.010

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_tdec -period 10.0 [get_ports clk_tdec]

# clk_reg is divided by two from the clk_core source outside the block, so it is created on its
# own port with rising edges aligned to clk_core and is timed together with it.
create_clock -name clk_reg -period 16.666 -waveform {0.0 8.333} [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Repair margins
# The flow's repair sessions set repair_margins, so that inputs keep their hold without the port
# driver (0.14 ns earlier at demap_last) and the paths between clk_core and clk_reg keep their
# slack when chip integration skews the two clocks by up to 0.15 ns either way. Sign-off and the
# reports read this file without it.
set input_hold_margin 0.0
set clock_window 0.0
if {[info exists ::repair_margins] && $::repair_margins} {
    set input_hold_margin 0.2
    set clock_window 0.2
}
foreach {from to} {clk_core clk_reg clk_reg clk_core} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.25 + $clock_window}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $clock_window}]
}
set input_min [expr {0.0 - $input_hold_margin}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_inputs]
set_load $port_load [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# REG link
set outside [at_mean_arrival clk_core]
set demap_inputs [get_ports {demap_valid demap_data[*] demap_index[*] demap_kind[*] demap_last}]
set_input_delay {*}$outside -min $input_min $demap_inputs
set_input_delay {*}$outside -max 3.3 $demap_inputs
set_output_delay {*}$outside -min 0.0 [get_ports demap_ready]
set_output_delay {*}$outside -max 3.3 [get_ports demap_ready]

# Subframe strobe
set sf_inputs [get_ports {sf_strobe sf_subframe[*] sf_sfn[*]}]
set_input_delay {*}$outside -min $input_min $sf_inputs
set_input_delay {*}$outside -max 4.5 $sf_inputs

# DCI link
set_input_delay {*}$outside -min $input_min [get_ports dci_ready]
set_input_delay {*}$outside -max 4.2 [get_ports dci_ready]
set dci_outputs [get_ports {dci_valid dci_data[*] dci_last}]
set_output_delay {*}$outside -min 0.0 $dci_outputs
set_output_delay {*}$outside -max 4.2 $dci_outputs

# MTCH stream
set_input_delay {*}$outside -min $input_min [get_ports mtch_tready]
set_input_delay {*}$outside -max 3.8 [get_ports mtch_tready]
set mtch_outputs [get_ports {mtch_tvalid mtch_tdata[*] mtch_tkeep[*] mtch_tlast mtch_tdest[*] mtch_tuser[*]}]
set_output_delay {*}$outside -min 0.0 $mtch_outputs
set_output_delay {*}$outside -max 3.8 $mtch_outputs

# MCH link
set outside [at_mean_arrival clk_tdec]
set tdec_inputs [get_ports {tdec_valid tdec_data[*] tdec_first tdec_last}]
set_input_delay {*}$outside -min $input_min $tdec_inputs
set_input_delay {*}$outside -max 4.0 $tdec_inputs
set_output_delay {*}$outside -min 0.0 [get_ports tdec_ready]
set_output_delay {*}$outside -max 4.0 [get_ports tdec_ready]

# Register port
set outside [at_mean_arrival clk_reg]
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$outside -min $input_min $csr_inputs
set_input_delay {*}$outside -max 8.3 $csr_inputs
set_output_delay {*}$outside -min 0.0 $csr_outputs
set_output_delay {*}$outside -max 8.3 $csr_outputs

# Scan ports
# Chains 0 to 5 run in clk_core, chain 6 in clk_reg and chain 7 in clk_tdec. The tester's quarter
# of the period applies here too, so the chain ends are timed in this mode as well.
foreach {clock bits period} {clk_core {0 1 2 3 4 5} 8.333 clk_reg {6} 16.666 clk_tdec {7} 10.0} {
    set outside [at_mean_arrival $clock]
    foreach bit $bits {
        set_input_delay {*}$outside -min $input_min [get_ports scan_in[$bit]]
        set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_in[$bit]]
        set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
        set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out[$bit]]
    }
}

# Resets
# Each reset port asserts its own domain's reset at once and releases it through a two-stage
# synchronizer in that domain, so its paths into registers are bounded to one core period and lose
# their hold check. A reset that the neighbouring domain acknowledges is requested from a clk_reg
# register (reg_block for the register reset, view_hold for the core reset), whose edges are also
# clk_core edges, so it switches on an edge of the domain that it clears.
# OpenSTA, and so sign-off, leaves the clear-to-output arcs of registers off, so no path through a
# clear pin to a port is timed here. The project's reset-path check (make check-reset-paths) times
# them with these arcs on, against the output delays below, in both modes at both corners.
set resets [get_ports {rst_core_n rst_reg_n rst_tdec_n}]
foreach {port clock} {rst_core_n clk_core rst_reg_n clk_reg rst_tdec_n clk_tdec} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $port]
}
set_max_delay -ignore_clock_latency 8.0 -from $resets -to [all_registers]
set_false_path -hold -from $resets

# Crossings to and from clk_tdec
# clk_tdec is asynchronous to the other two clocks, and every crossing goes through a synchronizer or
# the Gray-coded MCH FIFO, so each path is bounded to one core period and its hold check is dropped.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_tdec] -to [get_clocks {clk_core clk_reg}]
set_false_path -hold -from [get_clocks clk_tdec] -to [get_clocks {clk_core clk_reg}]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks {clk_core clk_reg}] -to [get_clocks clk_tdec]
set_false_path -hold -from [get_clocks {clk_core clk_reg}] -to [get_clocks clk_tdec]
