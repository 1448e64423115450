# Last electrical and hold misses of the routed design
# Each net that the extraction shows over a slew or capacitance limit gets a stronger driver, or a
# buffer after its driver where the driver is a flop or has no stronger version. Hold is then
# repaired to a margin at both corners, and only the changed nets are routed again.
source [file join [file dirname [info script]] setup.tcl]
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_mode func
source $flow_dir/eco_common.tcl
source $flow_dir/eco_annotate.tcl
# Repair to the margins of the constraints, as in every repair session
set ::repair_margins 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set summary [open $reports/${eco_out}_summary.rpt w]
puts $summary [slack_line "routed"]
puts $summary [electrical_line "routed"]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# Estimate and read the extraction once more, which the resizer needs before its first buffer (EST-0104)
annotate

# Find the nets of every pin over a limit
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/${eco_out}_violators.rpt
set channel [open $reports/${eco_out}_violators.rpt]
set violators [split [read $channel] \n]
close $channel
set nets [dict create]
foreach line $violators {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        stage_fail "violating pin $pin_name not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set pins [expr {[dict exists $nets [$net getName]] ? [lindex [dict get $nets [$net getName]] 2] : {}}]
    dict set nets [$net getName] [list $net [get_nets -of_objects $pin] [concat $pins $pin]]
}
puts "eco: [dict size $nets] nets over a slew or capacitance limit"

# Buffer each driver that is a flop or has no stronger version, then strengthen the rest
# A buffer weaker than sg13g2_buf_8 becomes one. Where the driver is already sg13g2_buf_16, the
# strongest, a new sg13g2_buf_8 at the pins over the limit drives them alone (run R16 met an SRAM
# data pin 1 ps over its slew limit behind a buf_16 across a long wire).
set fixes 0
set swaps {}
dict for {name pair} $nets {
    lassign $pair net sta_net violating
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        stage_fail "net $name has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master] && $master ni {sg13g2_buf_8 sg13g2_buf_16}} {
        lappend swaps $inst
        continue
    }
    if {$master eq "sg13g2_buf_16"} {
        set box [[sta::sta_to_db_pin [lindex $violating 0]] getBBox]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $violating \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name eco_pins_buffer_$fixes -net_name eco_pins_net_$fixes
        puts "eco: $name: buffer at [llength $violating] pins behind [$inst getName] ($master)"
        incr fixes
        continue
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name eco_pins_buffer_$fixes -net_name eco_pins_net_$fixes
    puts "eco: $name: buffer after [$inst getName] ($master)"
    incr fixes
}
foreach inst $swaps {
    puts "eco: [[$inst getMaster] getName] [$inst getName] replaced by sg13g2_buf_8"
    replace_cell [$inst getName] sg13g2_buf_8
    incr fixes
}
puts $summary "drivers strengthened or buffered: $fixes"

# Buffer each clock pin over the typical-corner slew target
# flow/clock_slew.tcl lists them from this round's input at the typical corner. Each gets its own
# sg13g2_buf_2 beside it: the tree net keeps its wire, and the pin sees the buffer's sharp edge. The
# clock arrives there one small buffer later, which brings such a pin, hung on an upper level of the
# tree with leaf buffers, nearer the leaves' arrival; hold is repaired below with the rest.
# The rounds count these buffers as slew buffers.
set clock_slew_list $reports/${eco_in}_clock_slew.rpt
if {![file exists $clock_slew_list]} {
    stage_fail "no clock slew list $clock_slew_list (flow/clock_slew.tcl)"
}
set channel [open $clock_slew_list]
set clock_slew_lines [split [read $channel] \n]
close $channel
set clock_buffers 0
foreach line $clock_slew_lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^([\d.]+) (\S+)$} $line -> slew pin_name]} {
        stage_fail "unparsed line in $clock_slew_list: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        stage_fail "clock pin $pin_name not found"
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name eco_clock_slew_buffer_$clock_buffers -net_name eco_clock_slew_net_$clock_buffers
    # insert_buffer may append a number to the net name, so the new net is found from the pin
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    if {$new_net eq "NULL" || ![string match eco_clock_slew_net_* [$new_net getName]]} {
        stage_fail "no new net at clock pin $pin_name after its buffer"
    }
    $new_net setSigType CLOCK
    puts "eco: clock pin $pin_name at $slew ns of typical slew gets a buffer"
    incr clock_buffers
}
puts $summary "clock pins buffered for slew at the typical corner: $clock_buffers"
incr fixes $clock_buffers

# Estimate the new and changed nets and read the extraction again for the others, as the resizer
# stops on a mix of estimated, extracted and new unannotated nets (EST-0104, run R16)
if {$fixes > 0} {
    annotate
}

# Repair hold with the test inputs freed, so that the scan inputs' paths take part
proc repair_hold {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.05
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_hold

source $flow_dir/eco_reset_paths.tcl
puts $summary [slack_line "after the edits, before legalization"]
puts $summary [electrical_line "after the edits, before legalization"]

source $flow_dir/eco_route.tcl
