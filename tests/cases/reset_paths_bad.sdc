# Broken budget for the reset-path check: csr_awready keeps 0.666 ns of the clk_reg period
set_output_delay {*}[at_mean_arrival clk_reg] -max 16.0 [get_ports csr_awready]
