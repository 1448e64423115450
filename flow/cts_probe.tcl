# Clock tree probe
# The probe runs flow/cts.tcl up to its tree builder, builds the trees with the arguments of
# CTS_PROBE_ARGS ("flow" keeps those of flow/cts.tcl) and reports the ungated part of the trees,
# which toggles in an idle block. It writes no database. CTS_PROBE_PREPARE can name a script that
# changes the clock nets just before the builder runs, and CTS_PROBE_FREE=1 adds the flow's own
# free-running branches after it.
foreach name {CTS_PROBE_NAME CTS_PROBE_ARGS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
rename clock_tree_synthesis cts_probe_build

proc clock_tree_synthesis {args} {
    global build
    set probe_args [expr {$::env(CTS_PROBE_ARGS) eq "flow" ? $args : $::env(CTS_PROBE_ARGS)}]
    if {[info exists ::env(CTS_PROBE_PREPARE)] && $::env(CTS_PROBE_PREPARE) ne ""} {
        puts "cts_probe: sourcing $::env(CTS_PROBE_PREPARE)"
        source $::env(CTS_PROBE_PREPARE)
    }
    puts "cts_probe: clock_tree_synthesis $probe_args"
    cts_probe_build {*}$probe_args
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {[info exists ::env(CTS_PROBE_FREE)] && $::env(CTS_PROBE_FREE) eq "1"} {
        puts "cts_probe: building the free-running branches (flow/cts_free.tcl)"
        uplevel #0 {source $flow_dir/cts_free.tcl}
    }
    set block [ord::get_db_block]

    # Walk the ungated trees from the clock ports
    # Every cell up to and including the first clock gate or register counts.
    set ungated [dict create]
    set masters [dict create]
    set registers 0
    set pending {}
    foreach port {clk_core clk_reg clk_tdec} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $ungated $name]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(s?dfr|dl[hl]|sdf)} $master]} {
                dict set ungated $name register
                incr registers
                continue
            }
            dict set ungated $name [expr {[string match delaybuf* $name] || [string match *_delay_* $name] ? "delay" : [string match sg13g2_slgcp* $master] ? "gate" : "tree"}]
            dict incr masters $master
            if {[string match sg13g2_slgcp* $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }

    # Power of each ungated cell at the slow corner, its clock pins at the full clock rate
    set power_file $build/reports/cts_probe_$::env(CTS_PROBE_NAME)_power.rpt
    report_power -corner slow -instances [get_cells -hierarchical *] > $power_file
    set sums [dict create tree 0.0 delay 0.0 gate 0.0 register 0.0]
    set counts [dict create tree 0 delay 0 gate 0 register 0]
    set matched 0
    set channel [open $power_file]
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} continue
        set name [string map {\\ {}} [lindex $fields 4]]
        foreach candidate [list $name [lindex $fields 4]] {
            if {[dict exists $ungated $candidate]} {
                set kind [dict get $ungated $candidate]
                dict set sums $kind [expr {[dict get $sums $kind] + [lindex $fields 3]}]
                dict incr counts $kind
                incr matched
                break
            }
        }
    }
    close $channel
    if {$matched != [dict size $ungated]} {
        puts "FAIL: the power report names $matched of [dict size $ungated] ungated cells"
        exit 1
    }

    set report [open $build/reports/cts_probe_$::env(CTS_PROBE_NAME).rpt w]
    puts $report "Clock tree probe $::env(CTS_PROBE_NAME): clock_tree_synthesis $probe_args"
    if {[info exists ::env(CTS_PROBE_PREPARE)] && $::env(CTS_PROBE_PREPARE) ne ""} {
        puts $report "Clock nets changed first by $::env(CTS_PROBE_PREPARE)"
    }
    puts $report "Placed design, placement parasitics, slow corner; clock pins at the full clock rate, other pins at the default activity"
    puts $report "Taken right after the tree builder, before flow/cts.tcl balances clk_reg, hangs the SRAM clocks and repairs"
    puts $report [format "%-10s %6s %10s" part cells "power mW"]
    foreach kind {tree delay gate register} {
        puts $report [format "%-10s %6d %10.3f" $kind [dict get $counts $kind] [expr {[dict get $sums $kind] * 1e3}]]
    }
    set clock_cells [expr {[dict get $sums tree] + [dict get $sums delay] + [dict get $sums gate]}]
    puts $report [format "ungated clock cells (tree, delay, gate): %.3f mW" [expr {$clock_cells * 1e3}]]
    puts $report "ungated cells by master: $masters"
    set delay_buffers 0
    foreach inst [$block getInsts] {
        if {[string match delaybuf* [$inst getName]]} { incr delay_buffers }
    }
    puts $report "delay buffers from latency balancing, gated and ungated: $delay_buffers"
    puts $report [format "%-9s %6s %7s %7s %7s  (late arrival at register clock pins, ns)" clock flops min mean max]
    foreach clock {clk_core clk_reg clk_tdec} {
        set values {}
        foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
            lappend values [get_property $pin arrival_max_rise]
        }
        set values [lsort -real $values]
        puts $report [format "%-9s %6d %7.3f %7.3f %7.3f" $clock [llength $values] [lindex $values 0] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
    close $report
    set channel [open $build/reports/cts_probe_$::env(CTS_PROBE_NAME).rpt]
    puts [read $channel]
    close $channel
    exit 0
}

source [file join [file dirname [info script]] cts.tcl]
puts "FAIL: flow/cts.tcl ended without building the trees"
exit 1
