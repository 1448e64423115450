# Free-running clock branches
# The tree builder pads every ungated sink to the latency of the gated trees with chains of its
# root buffer, which toggle on every edge whatever the block does. Each ungated sink keeps the
# arrival that the builder gave it, but its branch is built again here from small leaf buffers,
# one buffer per region and delay cells at the region's root. The trunk of clk_core to the root
# gates stays as built.
set free_radius_leaf 100.0
set free_radius_region 300.0
set free_bin 0.3
set free_tolerance 0.06
set free_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Collect the ungated sinks below a net, and the buffers that serve only them
# The builder's dummy loads on those nets go as well.
proc free_walk {net} {
    global free_sinks free_buffers free_trunk free_dummies
    set reaches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_clock_reset.u_gate_* [$inst getName]]} {
            set reaches 1
        } elseif {[string match clkload* [$inst getName]]} {
            lappend free_dummies $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            if {[free_walk [[$inst findITerm X] getNet]]} {
                set reaches 1
            } else {
                lappend free_buffers $inst
            }
        } elseif {[regexp {^sg13g2_(sdf|dfr|slgcp|lgcp)} $master]} {
            lappend free_sinks $iterm
        } else {
            stage_fail "unexpected clock sink [$inst getName] ($master) on [$net getName]"
        }
    }
    if {$reaches} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        lappend free_trunk [list $net $driver]
    }
    return $reaches
}

# Group points greedily, the westmost first with its nearest neighbours
# Each item is {key x y}; the result is a list of groups of keys.
proc free_cluster {items radius size} {
    global dbu
    set groups {}
    set items [lsort -real -index 1 $items]
    while {[llength $items]} {
        lassign [lindex $items 0] key x y
        set near {}
        foreach item [lrange $items 1 end] {
            set distance [expr {(abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)) / double($dbu)}]
            if {$distance <= $radius} { lappend near [list $distance $item] }
        }
        set keys [list $key]
        foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$size - 2}]] {
            lappend keys [lindex $entry 1 0]
        }
        lappend groups $keys
        set rest {}
        foreach item $items {
            if {[lindex $item 0] ni $keys} { lappend rest $item }
        }
        set items $rest
    }
    return $groups
}

# Place a new cell
proc free_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Latest arrival against its goal over a list of sink pins
proc free_error {pins} {
    global free_target
    set worst -1e9
    foreach pin $pins {
        set late [expr {[arrival $pin] - [dict get $free_target $pin]}]
        if {$late > $worst} { set worst $late }
    }
    return $worst
}
proc free_mean_error {pins} {
    global free_target
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin] - [dict get $free_target $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Add delay cells in front of one cell until a measure reaches its goal
proc free_delay_before {inst goal measure prefix} {
    global free_delay_cells free_tolerance
    set box [$inst getBBox]
    set added 0
    while {$goal - [eval $measure] > $free_tolerance} {
        set kept 0
        set input [$inst findITerm A]
        set net [$input getNet]
        foreach master $free_delay_cells {
            set cell [free_cell $master ${prefix}_delay_$added [$box xMin] [$box yMin]]
            set output [odb::dbNet_create [$net getBlock] ${prefix}_delay_${added}_net]
            $output setSigType CLOCK
            $input disconnect
            $input connect $output
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $output
            estimate_parasitics -placement
            if {[eval $measure] <= $goal + $free_tolerance} {
                set kept 1
                break
            }
            $input disconnect
            $input connect $net
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            estimate_parasitics -placement
        }
        if {!$kept} break
        incr added
    }
    return $added
}

# Move each root gate's latency padding below the gate
# The builder pads the smaller gated trees with delay buffers above their root gates, which toggle
# on every edge. Each gate is hung on the root buffer's net instead, and delay cells after the gate
# restore the arrival at its loads, so the padding stops with the gate.
set root_net ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set root_net [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$root_net eq ""} {
    stage_fail "no root buffer on clk_core"
}
set free_target [dict create]
set gate_targets [dict create]
foreach inst [$block getInsts] {
    if {![string match u_clock_reset.u_gate_*.u_cell [$inst getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set free_target $pin [arrival $pin]
        lappend pins $pin
    }
    dict set gate_targets $inst $pins
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
}

# Take out the buffers left without loads
set removed_padding 0
set pruning 1
while {$pruning} {
    set pruning 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed_padding
        set pruning 1
    }
}
estimate_parasitics -placement

set padding 0
dict for {gate pins} $gate_targets {
    set box [$gate getBBox]
    incr padding [add_delay [[$gate findITerm GCLK] getNet] [$box xMax] [$box yMin] 0.0 [list free_error $pins] \
        [string map {.u_cell {}} [$gate getName]]_padding]
}
puts [format "cts: root gates on %s, %d padding buffers above them removed, %d delay cells below them, arrival error %.3f ns at most" \
    [$root_net getName] $removed_padding $padding [free_error [concat {*}[dict values $gate_targets]]]]

set free_report [open $reports/cts_free_branch.rpt w]
puts $free_report "Free-running branches at the slow corner, placement parasitics"
puts $free_report [format "%-9s %6s %6s %7s %7s %6s %8s %8s %8s" clock sinks leaves regions removed delay "err min" "err max" "|err|avg"]

foreach clock {clk_core clk_reg clk_tdec} {
    set port_net [[$block findBTerm $clock] getNet]

    # Give the all-ungated trees a root driver beside their port
    if {$clock ne "clk_core"} {
        set port_box [[$block findBTerm $clock] getBBox]
        set core [$block getCoreArea]
        set root_x [expr {min(max([$port_box xMin], [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
        set root_y [expr {min(max([$port_box yMin], [$core yMin] + 5 * $row_height), [$core yMax] - 5 * $row_height)}]
        set root [free_cell sg13g2_buf_8 ${clock}_free_root $root_x $root_y]
        set root_net [odb::dbNet_create $block ${clock}_free_root_net]
        $root_net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $root_net
            }
        }
        [$root findITerm A] connect $port_net
        [$root findITerm X] connect $root_net
        estimate_parasitics -placement
    }

    # Record each sink's arrival as the builder left it
    set free_sinks {}
    set free_buffers {}
    set free_trunk {}
    set free_dummies {}
    free_walk $port_net
    if {$clock ne "clk_core"} {
        set free_trunk [list [list $root_net $root]]
        set free_buffers [lsearch -all -inline -not -exact $free_buffers $root]
    }
    set free_target [dict create]
    set points {}
    foreach iterm $free_sinks {
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        dict set free_target $pin [arrival $pin]
        set box [$inst getBBox]
        lappend points [list $iterm [$box xMin] [$box yMin] $pin]
    }

    # Take the sinks off and the buffers that served only them out
    foreach point $points { [lindex $point 0] disconnect }
    foreach inst $free_dummies { odb::dbInst_destroy $inst }
    set old_nets {}
    foreach inst $free_buffers {
        lappend old_nets [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            stage_fail "[$net getName] still has pins after its buffer was removed"
        }
        odb::dbNet_destroy $net
    }

    # Cluster the sinks into leaves of equal goal
    set bins [dict create]
    foreach point $points {
        dict lappend bins [expr {int(floor([dict get $free_target [lindex $point 3]] / $free_bin))}] $point
    }
    set leaves [dict create]
    set leaf_index 0
    dict for {bin members} $bins {
        set items [lmap point $members {list [lindex $point 3] [lindex $point 1] [lindex $point 2]}]
        foreach group [free_cluster $items $free_radius_leaf 8] {
            set xs {}
            set ys {}
            set iterms {}
            foreach pin $group {
                set point [lsearch -exact -inline -index 3 $members $pin]
                lappend iterms [lindex $point 0]
                lappend xs [lindex $point 1]
                lappend ys [lindex $point 2]
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set master [expr {[llength $group] > 4 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
            set leaf [free_cell $master ${clock}_free_leaf_$leaf_index $x $y]
            set net [odb::dbNet_create $block ${clock}_free_leaf_${leaf_index}_net]
            $net setSigType CLOCK
            [$leaf findITerm X] connect $net
            foreach iterm $iterms { $iterm connect $net }
            dict set leaves [$leaf getName] [list $leaf $x $y $group]
            incr leaf_index
        }
    }

    # Drive the leaves of each region from its nearest trunk net
    set regions {}
    set region_index 0
    set items {}
    dict for {name leaf} $leaves {
        lappend items [list $name [lindex $leaf 1] [lindex $leaf 2]]
    }
    foreach group [free_cluster $items $free_radius_region 8] {
        set members [lmap name $group {dict get $leaves $name}]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        set master [expr {[llength $members] > 3 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set driver [free_cell $master ${clock}_free_region_$region_index $x $y]
        set net [odb::dbNet_create $block ${clock}_free_region_${region_index}_net]
        $net setSigType CLOCK
        [$driver findITerm X] connect $net
        set pins {}
        foreach member $members {
            [[lindex $member 0] findITerm A] connect $net
            lappend pins {*}[lindex $member 3]
        }
        set best ""
        foreach tap $free_trunk {
            lassign $tap tap_net tap_driver
            if {$tap_driver eq ""} {
                set box [[$block findBTerm $clock] getBBox]
            } else {
                set box [$tap_driver getBBox]
            }
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $tap_net $distance] }
        }
        [$driver findITerm A] connect [lindex $best 0]
        lappend regions [list $driver $members $pins]
        incr region_index
    }
    estimate_parasitics -placement

    # Buffer the long wires from the trunk
    repair_clock_nets
    estimate_parasitics -placement

    # Delay each region to the latest goal of its sinks, then each early leaf
    set added 0
    foreach region $regions {
        lassign $region driver members pins
        incr added [free_delay_before $driver 0.0 [list free_error $pins] [$driver getName]]
    }
    foreach region $regions {
        foreach member [lindex $region 1] {
            set leaf [lindex $member 0]
            set pins [lindex $member 3]
            incr added [free_delay_before $leaf 0.0 [list free_mean_error $pins] [$leaf getName]]
        }
    }

    # Report the arrival against the goal
    set errors {}
    foreach pin [dict keys $free_target] {
        lappend errors [expr {[arrival $pin] - [dict get $free_target $pin]}]
    }
    set errors [lsort -real $errors]
    set mean_abs [expr {[tcl::mathop::+ {*}[lmap value $errors {expr {abs($value)}}]] / max(1, [llength $errors])}]
    puts $free_report [format "%-9s %6d %6d %7d %7d %6d %8.3f %8.3f %8.3f" $clock [dict size $free_target] [dict size $leaves] \
        [llength $regions] [llength $free_buffers] $added [lindex $errors 0] [lindex $errors end] $mean_abs]
    puts [format "cts: %s free-running branch: %d sinks on %d leaves in %d regions, %d buffers removed, %d delay cells, arrival error %.3f to %.3f ns" \
        $clock [dict size $free_target] [dict size $leaves] [llength $regions] [llength $free_buffers] $added [lindex $errors 0] [lindex $errors end]]
}
close $free_report
