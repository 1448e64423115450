# Vistula-PDCCH base revision
kind = "block"
kit = "ihp-sg13g2"
cells = 58000
related_clocks = [["clk_core", "clk_reg"]]

[timing]
max_delay_ns = 8.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_tdec"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, every clock from its port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Functional port budgets, both directions of each link
[[timing.port]]
name = "demap_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sf_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdec_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dci_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mtch_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Search throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_search_cycles"
max = 30000

[[goal]]
figure = "bench_candidate_cycles"
max = 650

# Outline, fixed at the base revision's RTL freeze and shared by both revisions:
# die 1,836.48 x 1,232.28 um (3:2), core 1,816.32 x 1,209.60 um
[[goal]]
figure = "die_area_um2"
min = 2263000
max = 2263100
