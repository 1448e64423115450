# Probe of the clk_reg balance step on a routed database
# Runs the first ECO round's balance step (flow/clock_balance.tcl) on the extraction of the signed-off
# database and prints the offset before and after, without writing anything.
source [file join [file dirname [info script]] setup.tcl]
set eco_in 6_eco
source $flow_dir/eco_common.tcl
source $flow_dir/clock_balance.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts [format "probe: before, setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
lassign [balance_clk_reg] before after changes
puts [format "probe: clk_reg mean from clk_core mean at the slow corner %+.3f ns, %+.3f ns after %d changes" $before $after $changes]
puts [format "probe: after, setup WNS %.3f ns, hold WNS %.3f ns (no repair)" [worst_slack -max] [worst_slack -min]]
