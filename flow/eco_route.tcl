# ECO legalization, routing and extraction
# Sourced after the edits of a round, with before, summary, eco_out and eco_mode set.

# Legalize new and changed cells only
# Every cell that kept its master is locked where it is, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_legal "after the ECO"

# Take up the wires of every net whose pins changed or moved
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $summary "changed or new cells: $changed_insts, nets routed again: [dict size $touched]"

# Count the changes by kind
# Hold buffers are the resizer's delay cells and its hold-named buffers. Other new buffers of the
# resizer are counted as setup buffers, as design repair runs before setup repair and names its own.
set kinds [dict create tie 0 "hold buffer" 0 "setup buffer" 0 "slew buffer" 0 "clock balance" 0 "clock split" 0 resize 0 moved 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller] || $master eq "sg13g2_antennanp"} continue
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master
        if {$old_master eq $master} {
            if {[dict get $before $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} { dict incr kinds moved }
        } elseif {[string match clk_reg_balance_* $name]} {
            dict incr kinds "clock balance"
        } else {
            dict incr kinds resize
        }
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr kinds tie
    } elseif {[string match clk_reg_balance_* $name]} {
        dict incr kinds "clock balance"
    } elseif {[string match *_slew_buffer_* $name]} {
        dict incr kinds "slew buffer"
    } elseif {[string match *_drive_buffer_* $name]} {
        dict incr kinds "setup buffer"
    } elseif {[string match sg13g2_dlygate* $master] || [string match hold* $name]} {
        dict incr kinds "hold buffer"
    } elseif {[string match eco_* $name]} {
        dict incr kinds "clock split"
    } else {
        dict incr kinds "setup buffer"
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL" && [lindex $entry 0] ni $fill_masters && [lindex $entry 0] ne "sg13g2_antennanp"} { dict incr kinds removed }
}
set kind_line "changes by kind:"
dict for {kind count} $kinds { append kind_line " $kind $count," }
puts $summary [string trimright $kind_line ,]
puts "eco: [string trimright $kind_line ,]"
puts "eco: $changed_insts changed or new cells, [dict size $touched] nets routed again"

global_connect
utl::teeStringBegin
set failed [catch {global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    stage_fail "incremental global route: $message"
}
if {[file exists $reports/${eco_out}_congestion.rpt] && [file size $reports/${eco_out}_congestion.rpt] > 0} {
    stage_fail "incremental global route left overflow, see $reports/${eco_out}_congestion.rpt"
}

# Fill the rows and route in detail
fill_rows "fill"
global_connect
proc route_in_detail {label} {
    global reports summary eco_out
    set start [clock seconds]
    detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    set markers 0
    if {[file exists $reports/${eco_out}_drc.rpt]} {
        set channel [open $reports/${eco_out}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts $summary [format "%s: %.1f minutes, %d markers" $label $minutes $markers]
    puts "eco: $label took [format %.1f $minutes] minutes and left $markers markers"
    global_connect
    return $markers
}
set markers [route_in_detail "detailed route"]

# Repair antennas, three rounds at most
set antenna_nets [check_antennas -report_file $reports/${eco_out}_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "eco: $antenna_nets nets with antenna violations, repairing"
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    fill_rows "refill after antenna repair round $round"
    global_connect
    set markers [route_in_detail "detailed route after antenna repair round $round"]
    set antenna_nets [check_antennas -report_file $reports/${eco_out}_antennas.rpt]
}
puts $summary "antenna: $antenna_nets nets in violation"

write_db $build/$eco_out.odb
puts "eco: wrote $build/$eco_out.odb"

# Time the result on fresh parasitics
extract_corners $eco_out
set ::repair_margins 0
set ::clock_tree_built 1
read_sdc constraints/$eco_mode.sdc
puts $summary [slack_line "after the ECO, extracted"]
puts $summary [electrical_line "after the ECO, extracted"]
close $summary
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 > $reports/${eco_out}_after_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 > $reports/${eco_out}_after_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_out}_after_electrical.rpt

if {$markers > 0 || $antenna_nets > 0} {
    puts "eco: WARNING the ECO left $markers markers and $antenna_nets antenna nets"
}
