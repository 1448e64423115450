# Share of flops behind a clock gate
set ::env(CORNER) slow
source [file join [file dirname [info script]] .. flow setup.tcl]
set check gating
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
set netlist $build/synth.v
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set netlist $::env(NETLIST)
}
if {![file readable $netlist]} { fail "no netlist at $netlist" }
puts "gating: reading $netlist"
set block [read_netlist $netlist]

# Walk back from a clock pin to its port
# Returns the port (or the first cell that is neither a buffer, an inverter nor a clock gate),
# the number of clock gates on the way and the number of those outside u_clock_reset.
proc trace_clock {iterm} {
    set gates 0
    set fine_gates 0
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "unconnected" $gates $fine_gates] }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $gates $fine_gates] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return [list "undriven net [$net getName]" $gates $fine_gates] }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            incr gates
            if {![string match u_clock_reset.* [$driver getName]]} { incr fine_gates }
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return [list "$master [$driver getName]" $gates $fine_gates]
        }
    }
    return [list "a loop of more than 64 cells" $gates $fine_gates]
}

# Count flops per clock root
set totals [dict create]
set gated [dict create]
set fine [dict create]
set root_gates 0
set fine_gates 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        if {[string match u_clock_reset.* [$inst getName]]} { incr root_gates } else { incr fine_gates }
    }
    if {![string match sg13g2_*df* $master]} continue
    incr flop_count
    lassign [trace_clock [$inst findITerm CLK]] root gates fine_on_path
    dict incr totals $root 0
    dict incr gated $root 0
    dict incr fine $root 0
    dict incr totals $root
    if {$gates > 0} { dict incr gated $root }
    if {$fine_on_path > 0} { dict incr fine $root }
}
if {$flop_count == 0} { fail "the netlist has no flops" }
puts "gating: $flop_count flops, $root_gates root gates in u_clock_reset, $fine_gates fine gates"

# Report each clock
# The specification's clock gating target puts at least 85% of flops behind a gate.
set limit 0.85
set all_gated 0
puts [format "gating: %-24s %7s %11s %7s %7s" clock flops "fine gate" gated share]
foreach root [lsort [dict keys $totals]] {
    set total [dict get $totals $root]
    set behind [dict get $gated $root]
    incr all_gated $behind
    puts [format "gating: %-24s %7d %11d %7d %6.1f%%" $root $total [dict get $fine $root] $behind \
        [expr {100.0 * $behind / $total}]]
}
set share [expr {double($all_gated) / $flop_count}]
puts [format "gating: %d of %d flops behind a clock gate, %.1f%% against a limit of %.0f%%" \
    $all_gated $flop_count [expr {100.0 * $share}] [expr {100.0 * $limit}]]

if {$share < $limit} {
    fail [format "%.1f%% of flops are gated, under %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $limit}]]
}
puts "gating: PASS"
