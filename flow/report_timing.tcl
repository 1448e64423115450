# Timing report of the placed design, one mode and corner a session
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $build/4_place.odb
source $flow_dir/rc.tcl
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "%-6s %-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f  ns" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts "timing: $summary"
set channel [open $reports/timing_summary_${mode}_$corner.rpt w]
puts $channel $summary
close $channel

# Report the worst paths of clk_core with every cell
set report $reports/timing_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Placed design, $mode mode, $corner corner, estimated parasitics"
puts $channel $summary
close $channel
report_clock_properties >> $report
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3 >> $report
puts "timing: wrote $report"
