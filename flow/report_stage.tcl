# Clock and timing report of a built tree, one mode and corner a session
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set database $build/[dict get {cts 5_cts.odb route 6_route.odb eco 6_eco.odb} $stage]
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
}
read_db $database
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# Read parasitics before the constraints, so the port budgets see the final clock arrivals
# The routed design takes its nominal extraction, the ECO's result the extraction of this corner
# (maximum RC at the slow corner, minimum at the fast one), and the tree stage its placement estimate.
set spef [dict get [list cts "" route $build/6_route_$corner.spef eco $build/6_eco_$corner.spef] $stage]
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} elseif {$spef ne ""} {
    stage_fail "$spef is missing"
} else {
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$stage eq "cts"} {
    estimate_parasitics -placement
}
set prefix $reports/${stage}_${mode}_$corner

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "%-5s %-6s %-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f  ns (%s)" \
    $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
puts "report: $summary"
set channel [open ${prefix}_summary.rpt w]
puts $channel $summary

# Count standard cells and their area, fill aside
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $channel [format "%-5s standard cells %d, area %.0f um2 without fill" $stage $cells $area]
close $channel

# Report the worst paths
set report ${prefix}_timing.rpt
set channel [open $report w]
puts $channel "[string totitle $stage] database, $mode mode, $corner corner, $parasitics"
puts $channel $summary
close $channel
report_checks -path_delay max -format end -group_path_count 10 -sort_by_slack >> $report
report_checks -path_delay min -format end -group_path_count 10 -sort_by_slack >> $report
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Collect each flop's clock latency, midway between early and late
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set latencies [dict create]
foreach clock {clk_core clk_reg clk_tdec} {
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set latencies $clock [get_full_name $pin] [latency $pin]
    }
}

# Report insertion delay and spread per clock
set report ${prefix}_clocks.rpt
set channel [open $report w]
puts $channel "Clock latency at flop clock pins, $stage, $mode mode, $corner corner, $parasitics (ns)"
puts $channel [format "%-9s %6s %7s %7s %7s %7s" clock flops min mean max spread]
set means [dict create]
dict for {clock pins} $latencies {
    set values [dict values $pins]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    set line [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $channel $line
    puts "report: latency $line"
}
set offset [expr {[dict get $means clk_reg] - [dict get $means clk_core]}]
puts $channel [format "clk_reg mean minus clk_core mean: %.3f ns" $offset]
puts "report: clk_reg mean minus clk_core mean [format %.3f $offset] ns"

# Compare each SRAM clock pin with the flops at its pins
puts $channel ""
puts $channel "SRAM clock pins against the flops that drive or capture their data (ns)"
puts $channel [format "%-34s %7s %7s %7s %6s" SRAM A_CLK flops ahead count]
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/A_CLK]
    set inputs {}
    foreach pin [get_pins $name/A_*] {
        if {[get_property $pin direction] eq "input" && ![regexp {^A_(CLK|DLY|BIST)} [get_property $pin lib_pin_name]]} {
            lappend inputs $pin
        }
    }
    set near [get_cells -quiet [get_fanin -to $inputs -startpoints_only -only_cells]]
    foreach cell [get_cells -quiet [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells]] {
        lappend near $cell
    }
    set values {}
    foreach cell $near {
        if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} { lappend values [latency $pin] }
        }
    }
    set own [latency $clock_pin]
    set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
    puts $channel [format "%-34s %7.3f %7.3f %7.3f %6d" $name $own $mean [expr {$mean - $own}] [llength $values]]
}

# Check registers on port paths against their clock's mean
# The limit is 300 ps, or 500 ps in a block with macros.
puts $channel ""
puts $channel "Registers on port paths against their clock's mean latency (ns)"
puts $channel [format "%-12s %-9s %6s %9s  %s" ports clock flops "worst off" "worst register"]
set port_groups {
    demap_*  clk_core sf_*  clk_core dci_*  clk_core mtch_* clk_core
    tdec_*   clk_tdec csr_* clk_reg
}
foreach bit {0 1 2 3 4 5} { lappend port_groups "scan_*\[$bit\]" clk_core }
lappend port_groups {scan_*[6]} clk_reg {scan_*[7]} clk_tdec
set worst_port_offset 0.0
foreach {pattern clock} $port_groups {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        foreach cell [get_cells -quiet [get_fanout -from $inputs -endpoints_only -only_cells]] { lappend cells $cell }
    }
    if {[llength $outputs]} {
        foreach cell [get_cells -quiet [get_fanin -to $outputs -startpoints_only -only_cells]] { lappend cells $cell }
    }
    set worst 0.0
    set worst_name "-"
    set count 0
    foreach cell $cells {
        set pin [get_full_name $cell]/CLK
        if {![dict exists $latencies $clock $pin]} continue
        incr count
        set off [expr {[dict get $latencies $clock $pin] - [dict get $means $clock]}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name [get_full_name $cell]
        }
    }
    set worst_port_offset [expr {max($worst_port_offset, abs($worst))}]
    puts $channel [format "%-12s %-9s %6d %9.3f  %s" $pattern $clock $count $worst $worst_name]
}
puts $channel [format "worst port register offset: %.3f ns" $worst_port_offset]
puts "report: worst port register offset [format %.3f $worst_port_offset] ns"

# Add the timer's own skew figures
puts $channel ""
close $channel
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
puts "report: wrote ${prefix}_timing.rpt and $report"
