# Reset paths to the ports
# Sourced by flow/eco_pins.tcl after its edits and its hold repair, with the parasitics annotated.
# The core reset, which view_hold requests on a clk_reg edge, clears the flops behind dci_valid,
# demap_ready and mtch_tvalid through its synchronizer and its tree of some 6,000 clear pins, and
# must reach the ports within their output delays. OpenSTA times a clear pin as an arc to the
# register's output only with sta_preset_clear_arcs_enabled, which sign-off leaves off, so the
# arcs are turned on here, the gates on these paths alone are strengthened, and the arcs are
# turned off again for a second hold repair. make check-reset-paths judges the result.

# Time the clear pins as arcs
set ::sta_preset_clear_arcs_enabled 1
set clear_pins [all_registers -async_pins]
set request [get_cells u_clock_reset.view_hold*]
if {[llength $request] != 1} {
    stage_fail "expected one view_hold register, found [llength $request]"
}
set core_ports [get_ports {dci_valid demap_ready mtch_tvalid}]
proc reset_paths {slack_max} {
    global request clear_pins core_ports
    return [find_timing_paths -path_delay max -from $request -through $clear_pins -to $core_ports \
        -group_path_count 3 -endpoint_path_count 1 -slack_max $slack_max]
}
proc reset_path_line {label} {
    set paths [reset_paths 1e6]
    if {[llength $paths] == 0} {
        stage_fail "no path from view_hold through a clear pin to the core's ports"
    }
    set line [format "%s: reset path setup slack %.3f ns to %s" $label \
        [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    puts "eco: $line"
    return $line
}
puts $summary [reset_path_line "before strengthening"]

# Give the next drive strength to every gate on the paths that miss the margin
# Setup repair is not used, because with the clear arcs on it would also take the paths through
# the clear pins into registers, clock gates and SRAMs, which the held reset makes don't-care.
# Registers keep their size, as in every round. A gate with no stronger version that drives a
# slow edge gets a buffer beside it instead. A delay cell that hold repair left on a path (0.66 ns
# at the core reset synchronizer's output in both revisions of run R26, whose branches alone left
# dci_valid -0.055 and -0.107 ns short once routed) becomes an sg13g2_buf_2 where hold through it
# then keeps 0.1 ns, timed with the clear arcs off and the test inputs free, as hold repair times it.
proc stronger_master {master} {
    global dont_use
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return "" }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {![regexp {^(.*)_(\d+)$} $name -> other_family other] || $other_family ne $family} continue
        if {$other <= $size} continue
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        if {$best eq "" || $other < $best_size} {
            set best $name
            set best_size $other
        }
    }
    return $best
}
# Hang the clear pins that end failing paths on a branch of their own from the tree's first buffer
# The core reset's tree is built for its thousands of clear pins and is several buffers deep, so a
# register next to a port takes its clear through the whole depth (2.0 ns of the slow corner in
# run R25's base revision, from the first buffer to u_dci_output.count[0]). The last clear pin of
# each failing path, where two or more buffers lie between it and the last gate before the tree,
# is moved from its tree net to one new sg13g2_buf_8, at the pins' centre, driven from the output
# of the first buffer after that gate. The branch takes eight pins at most, and a tree net with
# eight loads or more is passed over for the next one down, so that no net goes over the
# fanout limit of 8. The old nets' wires are taken up so that they are routed again. Hold repair
# below takes the release through the shorter branch (removal) with every other hold path. The
# branches are made once, before any other edit: OpenSTA's path enumeration (more than one path
# an endpoint) crashed in PathExpanded::expand on the base revision of run R25 after a pass's edits.
foreach pin $clear_pins { dict set clear_pin_names [get_full_name $pin] 1 }
proc net_loads {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
proc branch_clear_pins {} {
    global request clear_pins core_ports reset_margin clear_pin_names block dbu branched
    set paths [find_timing_paths -path_delay max -from $request -through $clear_pins -to $core_ports \
        -group_path_count 150 -endpoint_path_count 50 -slack_max $reset_margin]
    set moves [dict create]
    set seen [dict create]
    foreach path $paths {
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        set last -1
        for {set i 0} {$i < [llength $pins]} {incr i} {
            if {[dict exists $clear_pin_names [get_full_name [lindex $pins $i]]]} { set last $i }
        }
        if {$last < 0} continue
        set name [get_full_name [lindex $pins $last]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set clear_iterm [sta::sta_to_db_pin [lindex $pins $last]]
        set tree_net [$clear_iterm getNet]
        if {$tree_net eq "NULL" || [string match reset_branch_net_* [$tree_net getName]]} continue
        # The buffers that drive the clear pin, back to the first one after a gate
        set chain {}
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
            set pin [lindex $pins $i]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} break
            set chain [linsert $chain 0 [[sta::sta_to_db_pin $pin] getNet]]
        }
        # The first tree net from the top with room for one more load and two buffers below it
        set root ""
        for {set i 0} {$i <= [llength $chain] - 2} {incr i} {
            set net [lindex $chain $i]
            if {[net_loads $net] < 8} {
                set root $net
                break
            }
        }
        if {$root eq ""} continue
        set box [[$clear_iterm getInst] getBBox]
        dict lappend moves [$root getName] [list $clear_iterm $tree_net [$box xMin] [$box yMin] $name [expr {[llength $chain] - $i}]]
    }
    set count 0
    dict for {root_name members} $moves {
        set root_net [$block findNet $root_name]
        set members [lsort -integer -index 2 $members]
        set groups [expr {([llength $members] + 7) / 8}]
        for {set group 0} {$group < $groups} {incr group} {
            set part [lrange $members [expr {$group * 8}] [expr {$group * 8 + 7}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 2}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 3}]] / [llength $part]}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] reset_branch_drive_buffer_$branched]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch_net [odb::dbNet_create $block reset_branch_net_$branched]
            foreach member $part {
                lassign $member clear_iterm tree_net px py name depth
                if {[$tree_net getWire] ne "NULL"} { odb::dbWire_destroy [$tree_net getWire] }
                $clear_iterm disconnect
                $clear_iterm connect $branch_net
                puts "eco: branch $branched: $name from $root_name past $depth tree buffers"
                incr count
            }
            [$buffer findITerm A] connect $root_net
            [$buffer findITerm X] connect $branch_net
            incr branched
        }
    }
    return $count
}
# Set the margin over the repair sessions' 0.2 ns skew between clk_reg and clk_core
# The paths are timed with that skew on top of sign-off's uncertainty. Before the new and changed
# nets were estimated (flow/eco_annotate.tcl), the step's figures were 0.2 to 0.34 ns better than
# the routed ones in run R27.
set reset_margin 0.25
set resized 0
set buffered 0
set branched 0
set delays_tried [dict create]
set isolated [dict create]
set driven [dict create]
if {[branch_clear_pins] > 0} {
    annotate
    puts $summary [reset_path_line "after the branches"]
}
set before_pass [get_property [lindex [reset_paths 1e6] 0] slack]
for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [reset_paths $reset_margin]
    if {[llength $paths] == 0} break

    # List the cells of the pass before any edit, as the timer must not run between edits (EST-0104)
    # A delay cell on a path is listed for a swap to a buffer. A register, or a gate ahead of the
    # path's first clear pin, that drives more than two loads is listed for a buffer at the loads
    # off the path, so that the path's nets carry the path alone and hold repair can delay the
    # other loads (the reset synchronizer's first stage among them) without delaying the path.
    # A register with a slow edge at its output is listed for a buffer at the path's next pin.
    # The gates ahead of the first clear pin also carry the release to the reset synchronizer,
    # whose removal they set, so they are edited only from the third pass on, when two passes on
    # the rest of the path have not met the margin.
    set edits [dict create]
    set delays [dict create]
    set isolations [dict create]
    set drives [dict create]
    foreach path $paths {
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        set first [llength $pins]
        for {set i 0} {$i < [llength $pins]} {incr i} {
            if {[dict exists $clear_pin_names [get_full_name [lindex $pins $i]]]} {
                set first $i
                break
            }
        }
        set start [expr {$pass >= 3 ? 0 : $first + 1}]
        for {set i $start} {$i + 1 < [llength $pins]} {incr i} {
            set pin [lindex $pins $i]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $edits $name] || [dict exists $isolations $name] || [dict exists $drives $name]} continue
            set master [get_property $cell ref_name]
            # The database spells brackets in instance names with escapes, so it is asked by object
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            set net [get_full_name [get_nets -of_objects $pin]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {[string match sg13g2_dlygate* $master]} {
                if {![dict exists $delays_tried $name]} { dict set delays $name $master }
                continue
            }
            set register [string match sg13g2_sdf* $master]
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            set next_pin [get_full_name [lindex $pins [expr {$i + 1}]]]
            if {($register || $i < $first) && [llength $loads] > 2 && ![dict exists $isolated $name]} {
                set others {}
                foreach load $loads {
                    if {[get_full_name $load] ne $next_pin} { lappend others $load }
                }
                dict set isolations $name [list $inst $others]
            }
            if {$register} {
                if {$slew > 0.3 && ![dict exists $driven $name]} {
                    dict set drives $name [list $inst [get_pins $next_pin] $slew]
                }
                continue
            }
            dict set edits $name [list $master [stronger_master $master] $slew $net $inst]
        }
    }

    # Resize, then buffer each slow gate that has no stronger version
    # The resizer needs fresh estimates between the two (EST-0104).
    set pass_resized {}
    dict for {name edit} $edits {
        lassign $edit master stronger slew net inst
        if {$stronger eq ""} continue
        replace_cell $name $stronger
        lappend pass_resized [list $name $master]
        puts "eco: pass $pass: $name $master -> $stronger"
        incr resized
    }
    annotate
    dict for {name edit} $edits {
        lassign $edit master stronger slew net inst
        if {$stronger ne "" || $slew <= 0.3} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
            -buffer_name reset_path_drive_buffer_$buffered -net_name reset_path_drive_$buffered
        puts [format "eco: pass %d: buffer after %s (%s, slew %.3f ns)" $pass $name $master $slew]
        incr buffered
    }
    # Buffer the loads off the path of each listed cell, so that it drives the path's next gate alone
    dict for {name isolation} $isolations {
        lassign $isolation inst others
        set box [$inst getBBox]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others \
            -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name reset_path_drive_buffer_$buffered -net_name reset_path_drive_$buffered
        puts "eco: pass $pass: buffer at [llength $others] loads of $name off the path"
        dict set isolated $name 1
        incr buffered
    }
    # Drive the path's next pin from a buffer beside each listed register
    dict for {name drive} $drives {
        lassign $drive inst next_pin slew
        set box [$inst getBBox]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $next_pin \
            -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
            -buffer_name reset_path_drive_buffer_$buffered -net_name reset_path_drive_$buffered
        puts [format "eco: pass %d: buffer at the path's next pin after %s (slew %.3f ns)" $pass $name $slew]
        dict set driven $name 1
        incr buffered
    }
    # Swap each listed delay cell for a buffer, and back where hold through it then falls under
    # 0.1 ns, timed as sign-off and hold repair time it: clear arcs off, test inputs free
    dict for {name master} $delays {
        replace_cell $name sg13g2_buf_2
        dict set delays_tried $name 1
    }
    annotate
    if {[dict size $delays] > 0} {
        set ::sta_preset_clear_arcs_enabled 0
        unset_case_analysis [get_ports {scan_en test_mode}]
        set reverted 0
        dict for {name master} $delays {
            set hold_paths [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] -group_path_count 1]
            set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
            if {$hold ne "none" && $hold < 0.1} {
                replace_cell $name $master
                incr reverted
                puts "eco: pass $pass: $name kept as $master, hold through it $hold ns as a buffer"
            } else {
                puts "eco: pass $pass: $name $master -> sg13g2_buf_2, hold through it $hold ns"
                incr resized
            }
        }
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        set ::sta_preset_clear_arcs_enabled 1
        if {$reverted > 0} {
            annotate
        }
    }
    puts $summary [reset_path_line "after pass $pass"]

    # Undo the pass's resizes and stop where the pass left the worst path slower
    # Larger gates load the gates before them, and in a probe on run R27's base database the third
    # and fourth passes lost 0.14 ns that way.
    set after_pass [get_property [lindex [reset_paths 1e6] 0] slack]
    if {$after_pass < $before_pass} {
        foreach resize $pass_resized {
            lassign $resize name master
            replace_cell $name $master
            incr resized -1
        }
        annotate
        puts $summary [reset_path_line "after pass $pass with its [llength $pass_resized] resizes undone"]
        break
    }
    set before_pass $after_pass
}
puts $summary "reset paths: $branched branches, $resized gates resized, $buffered drive buffers"

# Repair the hold that the edits took, with the nets of the worst paths to each port kept as
# they are
set kept {}
set first_clear_pins {}
foreach path [reset_paths 1e6] {
    set first ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$first eq "" && [dict exists $clear_pin_names [get_full_name $pin]]} { set first [get_full_name $pin] }
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        lappend kept [get_nets -of_objects $pin]
    }
    if {$first ne ""} { lappend first_clear_pins $first }
}
set kept [lsort -unique $kept]
set first_clear_pins [lsort -unique $first_clear_pins]
set_dont_touch $kept
set ::sta_preset_clear_arcs_enabled 0
repair_hold
unset_dont_touch $kept

# Delay the release at each path's first clear pin that still misses the hold margin
# The kept nets carry the release to the reset synchronizer's last stage, whose removal read
# -0.049 ns with the repair margins after the edits in run R28's base revision. The pin gets a
# cell of its own, the weakest buffer first and then each longer delay cell, until the margin
# holds, so that the path to the port takes only the delay that the removal needs.
proc release_hold {pin_name} {
    set paths [find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 1]
    if {[llength $paths] == 0} {
        stage_fail "no removal check at $pin_name"
    }
    return [get_property [lindex $paths 0] slack]
}
unset_case_analysis [get_ports {scan_en test_mode}]
set padded 0
foreach pin_name $first_clear_pins {
    set slack [release_hold $pin_name]
    if {$slack >= 0.05} continue
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin_name] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name reset_release_delay_$padded -net_name reset_release_net_$padded
    # insert_buffer may add a number to the name, so the new cell is found from the pin
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    set buffer_name [get_full_name [get_cells -of_objects $driver]]
    if {![string match reset_release_delay_* $buffer_name]} {
        stage_fail "no new cell in front of $pin_name"
    }
    foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        if {$master ne "sg13g2_buf_1"} { replace_cell $buffer_name $master }
        annotate
        set padded_slack [release_hold $pin_name]
        if {$padded_slack >= 0.05} break
    }
    puts $summary [format "release at %s: hold %.3f ns, %.3f ns behind %s" $pin_name $slack $padded_slack $master]
    incr padded
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Time the paths once more
set ::sta_preset_clear_arcs_enabled 1
puts $summary [reset_path_line "after the second hold repair, [llength $kept] path nets kept"]
set ::sta_preset_clear_arcs_enabled 0
