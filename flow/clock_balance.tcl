# Balance of clk_reg against clk_core
# Sourced by the tree stage, which sets the delay at the clk_reg port on placement estimates, and by
# the first ECO round, which sets it again on the extraction of the routed design.

# Cells that make clock delay, the longest first
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}

# Take a buffer out and join its loads to its input net
proc unbuffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Put a buffer between a net and all its loads
proc insert_cell {net master x y name} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    return $inst
}

# Mean late arrival at the clock pins of one clock's scan flops
# With two corners loaded the late arrival is the slow corner's.
proc flop_mean {clock} {
    set values {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Set the delay at the clk_reg port again on the extraction
# The tree stage balances the two clocks on placement estimates, which read clk_core's tree 0.2 to
# 0.25 ns slower at the slow corner than the extraction of the routed design; clk_reg then came
# out 0.19 ns late (run R15). Each step takes the one change that leaves the smallest offset: one
# of the delay cells at the port takes another master of delay_cells, or a new cell of that list
# goes in next to the port. Steps go on while a change brings the means at least 5 ps closer, and
# stop within 20 ps. Returns the offset before and after and the number of changes.
proc consider_balance {move trial} {
    upvar best best offset offset
    if {abs($trial) < abs($offset) - 0.005 && ($best eq "" || abs($trial) < abs([lindex $best 1]))} {
        set best [list $move $trial]
    }
}
proc balance_clk_reg {} {
    global block db delay_cells
    set port_net [[$block findBTerm clk_reg] getNet]
    set offset [expr {[flop_mean clk_reg] - [flop_mean clk_core]}]
    set start $offset
    set changes 0
    while {abs($offset) > 0.020} {
        set cells [lsort [lmap cell [get_cells -quiet clk_reg_balance_*] {get_full_name $cell}]]
        if {![llength $cells]} { stage_fail "no delay cells at the clk_reg port" }
        set best ""
        foreach name $cells {
            set current [get_property [get_cells $name] ref_name]
            foreach master $delay_cells {
                if {$master eq $current} continue
                replace_cell $name $master
                consider_balance [list swap $name $master] [expr {[flop_mean clk_reg] - [flop_mean clk_core]}]
            }
            replace_cell $name $current
        }
        # A new cell goes where the cell that the port drives stands
        set first ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} { set first [$iterm getInst] }
        }
        if {$first eq ""} { stage_fail "the clk_reg port drives no cell" }
        lassign [$first getLocation] x y
        foreach master $delay_cells {
            set inserted [insert_cell $port_net [$db findMaster $master] $x $y clk_reg_balance_eco_$changes]
            consider_balance [list insert $master] [expr {[flop_mean clk_reg] - [flop_mean clk_core]}]
            unbuffer $inserted
        }
        if {$best eq ""} break
        lassign $best move offset
        if {[lindex $move 0] eq "swap"} {
            replace_cell [lindex $move 1] [lindex $move 2]
        } else {
            insert_cell $port_net [$db findMaster [lindex $move 1]] $x $y clk_reg_balance_eco_$changes
        }
        incr changes
        puts [format "balance: %s, clk_reg mean %+.3f ns from clk_core mean" $move $offset]
    }
    return [list $start $offset $changes]
}
