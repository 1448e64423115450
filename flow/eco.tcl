# ECO on the routed database
# Repairs what the routed design misses at the sign-off corners: slew, capacitance and fanout,
# the SRAMs' tie nets, setup (gating and recovery checks included) and hold at the slow and fast
# corners. Only new and changed cells move, only their nets are routed again, then antennas are
# repaired, the rows filled and the parasitics extracted once more.
source [file join [file dirname [info script]] setup.tcl]
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_eco_start"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco"}]
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
source $flow_dir/eco_common.tcl
source $flow_dir/clock_split.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/ties.tcl
set summary [open $reports/${eco_out}_summary.rpt w]

# Time the routed design as sign-off does, in one mode
# A round in the shift mode repairs what only that mode times, such as the reset ports' paths
# through the test bypass into the recovery checks.
# Repair to the margins of the constraints, as in every repair session
set ::repair_margins 1
set ::clock_tree_built 1
read_sdc constraints/$eco_mode.sdc
puts $summary [slack_line "routed"]
puts $summary [electrical_line "routed"]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 > $reports/${eco_out}_before_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 > $reports/${eco_out}_before_hold.rpt

# Note every cell's master and place, so that changed cells can be found after repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Balance clk_reg to clk_core on the extraction, in the first round
if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE)} {
    lassign [balance_clk_reg] balance_before balance_after balance_changes
    puts $summary [format "clk_reg mean from clk_core mean at the slow corner: %+.3f ns, %+.3f ns after %d delay cells changed" \
        $balance_before $balance_after $balance_changes]
}

remove_fillers
global_route -start_incremental

# Share out tie nets over more tie cells
set tie_split [share_tie_nets eco_]
puts "eco: $tie_split tie nets shared out"
puts $summary "tie nets shared out to eight loads or fewer: $tie_split"

# Split clock nets over the fanout limit
set split [split_clock_nets eco_]
puts $summary "clock nets split to $fanout_limit loads or fewer: $split"

# Estimate the new nets and read the extraction again for the others
# The resizer stops on a mix of estimated, extracted and new unannotated nets (EST-0104).
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/${eco_in}_$corner.spef
}

# Repair slew, capacitance and fanout, then setup, then hold at both corners
# The test inputs are freed for hold repair, so that shift paths through the scan inputs get it too.
# Design and setup repair run with the test inputs held, as the root gates' test pins are don't-touch
# and the resizer stops (RSZ-3006) where it would buffer in front of them.

# Drive harder where the slew limit is still broken
# repair_design leaves some nets over the limit by the extracted figures, weak gates over long
# wires or many loads among them. Each such driver takes the next drive strength of its
# function, or a buffer where there is none. A last round looks for capacitance misses too, and
# does this ahead of repair_design, which re-estimates every net it touches and so no longer sees
# what the extraction showed.
proc violator_nets {checks} {
    set nets {}
    global reports eco_out
    report_check_types {*}$checks -violators -digits 3 > $reports/${eco_out}_slew_violators.rpt
    set channel [open $reports/${eco_out}_slew_violators.rpt]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {[llength $pin] == 0} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} { lappend nets [get_full_name $net] }
        }
    }
    return [lsort -unique $nets]
}
proc stronger_master {name} {
    global db
    if {![regexp {^(.*)_(\d+)$} $name -> function size]} { return "" }
    foreach bigger {2 4 8 16} {
        if {$bigger <= $size} continue
        set candidate ${function}_$bigger
        if {[$db findMaster $candidate] ne "NULL" && $candidate ni $::dont_use} {
            return $candidate
        }
    }
    return ""
}
proc strengthen_drivers {checks} {
    global block slew_fixes eco_name
    for {set round 1} {$round <= 3} {incr round} {
        set nets [violator_nets $checks]
        if {![llength $nets]} break
        foreach net_name $nets {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} continue
            set master [[$driver getMaster] getName]
            set stronger [stronger_master $master]
            if {[string match sg13g2_sdf* $master] || $stronger eq ""} {
                insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name \
                    -buffer_name ${eco_name}_slew_buffer_$slew_fixes -net_name ${eco_name}_slew_$slew_fixes
            } else {
                replace_cell [$driver getName] $stronger
            }
            incr slew_fixes
        }
        puts "eco: slew round $round, [llength $nets] nets, [sta::max_slew_violation_count] pins still over"
    }
}
set slew_fixes 0
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
if {[info exists ::env(ECO_DRIVERS_FIRST)] && $::env(ECO_DRIVERS_FIRST)} {
    strengthen_drivers {-max_slew -max_capacitance}
    repair_design -slew_margin 20 -cap_margin 20
} else {
    repair_design -slew_margin 20 -cap_margin 20
    strengthen_drivers {-max_slew}
}
puts $summary "drivers strengthened or buffered for slew: $slew_fixes"

# Buffer weak gates that drive long wires on the paths that miss setup
# In run R18 the base revision missed setup by 0.535 ns at four registers of u_reg_buffer, behind
# a NOR4 and a NAND4, the strongest of their functions, that each drove one load over a long wire
# (1.05 and 0.99 ns, output slews 1.26 and 1.16 ns at the slow corner). Setup repair then strung
# 27 unit buffers along the path and read -0.936 ns once extracted. A buffer beside such a driver
# takes the wire instead. Only outputs of logic gates on violating paths whose slew exceeds the
# limit below are taken; buffers and registers are left to repair.
proc buffer_slow_stages {slew_limit} {
    global block eco_name
    set added 0
    set done {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $slew_limit} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_sdf* $master] || [string match sg13g2_dly* $master]} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            set net [get_nets -of_objects $pin]
            set net_name [get_full_name $net]
            if {$net_name in $done} continue
            lappend done $net_name
            set box [$inst getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location [list $x $y] \
                -buffer_name ${eco_name}_drive_buffer_$added -net_name ${eco_name}_drive_$added
            puts [format "eco: buffered %s (%s, slew %.3f ns)" $net_name $master $slew]
            incr added
        }
    }
    return $added
}
set drive_buffers [buffer_slow_stages 0.6]
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/${eco_in}_$corner.spef
}
puts $summary "weak drivers of long wires on failing setup paths buffered: $drive_buffers"

# The setup margin covers the estimates of the nets that repair touches, which read lower than
# their extraction (0.2 to 0.3 ns on the base revision)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
if {$eco_mode eq "func"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.04
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    repair_timing -hold -hold_margin 0.04
}
puts $summary [slack_line "after repair, before legalization"]

source $flow_dir/eco_route.tcl
