# Vistula-PDCCH base revision
include = "signoff/vistula_base.limits.toml"
design = "designs/vistula_base.json"
patience = 4

# The build folder can be named with -D build=FOLDER
[vars]
build = "build/base"

# The layout holds spare cells (spare_*) with every input tied and every output
# open. The structure, equivalence, RTL and gate-level checks passed with them on
# placed databases of the release 1.1 flow and need no entry here. The placement
# and power figures count them.
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The locked cell ceiling is twice the specification's estimate, because
# synthesis settings alone move the count by half; this tighter bar holds
# the synthesized count to 1.5 times the estimate.
[limits]
size_ratio = 0.75

# Scan ports in the functional mode: the chain ends on functional flops, so
# the ports keep the tester's share of each chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Root gate enables against their terms, in every run of the bench. This
# bench reads the enable flops inside the design, which the main bench may not.
[[extra_bench]]
top = "vistula_gate_tb"
files = ["tb/vistula_tb.sv", "tb/vistula_gate_tb.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=levels", "+test=pbch", "+test=mch", "+test=backpressure", "+test=skip", "+test=empty", "+test=reset_core", "+test=reset_reg", "+test=reset_tdec", "+test=irq"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Reset ports, each into its own synchronizers only
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset.stage*", "u_clock_reset.u_view_reset.stage*"]
reason = "core reset port: asserted at once, released through two-stage synchronizers in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_clock_reset.u_reg_reset.stage*", "u_clock_reset.u_reg_port_reset.stage*", "u_clock_reset.u_view_reset.stage*"]
reason = "register reset port: asserted at once, released through two-stage synchronizers in clk_reg and, for the core's view of the register domain, which only both ports together reset, in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_tdec_n"]
to = ["u_clock_reset.u_fifo_write_reset.stage*"]
reason = "turbo-decoder reset port: asserted at once, released through a two-stage synchronizer in clk_tdec"

# Reset requests taken into the neighbouring domain as data
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_request.stage1"]
reason = "the core reset request is synchronized into clk_reg before the register domain acknowledges it"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_clock_reset.u_reg_request.stage1"]
reason = "the register reset request is synchronized into clk_core before the core acknowledges it"

# MCH FIFO between clk_tdec and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_mch_fifo.write_gray", "u_mch_fifo.read_gray", "u_mch_fifo.read_binary[4]", "u_mch_fifo.write_binary[4]", "u_mch_fifo.write_alive", "u_mch_fifo.read_alive"]
reason = "Gray pointers and the flags that each side is out of reset, through two-stage synchronizers; synthesis merges the top bits of each pointer's Gray and binary counts"

[[crossing]]
scheme = "qualified"
from = ["u_mch_fifo.storage"]
reason = "FIFO words written in clk_tdec and read in clk_core only after the synchronized write pointer shows them"

# Ports that the specification holds constant or leaves unread
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every register access answers OKAY"

[[allow]]
what = "constant_output"
names = ["mtch_tuser[0]", "mtch_tuser[1]"]
reason = "reserved bits of the MTCH stream's user field, 0 by the specification"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "word-wide register accesses ignore the byte address"

[[allow]]
what = "unread_input"
names = ["csr_wdata[31]"]
reason = "no register has a bit 31"

# Abstract and timing views handed to chip integration, as make views-commit copied them from make views:
# the LEF with the antenna areas of its pins, and the timing models of the functional and the scan
# shift mode at both corners (vistula_pdcch_CORNER.lib, vistula_pdcch_shift_CORNER.lib)
[[rebuilt]]
committed = "abstract/base/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "abstract/base/*.lib"
built = "$build/views/*.lib"
