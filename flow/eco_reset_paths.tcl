# Reset paths to the ports
# Sourced by flow/eco_pins.tcl after its edits, with the extraction read again.
# The core reset, which view_hold requests on a clk_reg edge, clears the flops behind dci_valid,
# demap_ready and mtch_tvalid through its synchronizer and its tree of some 6,000 clear pins, and
# must reach the ports within their output delays. OpenSTA times a clear pin as an arc to the
# register's output only with sta_preset_clear_arcs_enabled, which sign-off leaves off, so the
# arcs are turned on here, the gates on these paths alone are strengthened, and the arcs are
# turned off again before hold repair. make check-reset-paths judges the result.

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
# slow edge gets a buffer beside it instead.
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
set reset_margin 0.1
set resized 0
set buffered 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [reset_paths $reset_margin]
    if {[llength $paths] == 0} break

    # List the gates of the pass before any edit, as the timer must not run between edits (EST-0104)
    set edits [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $edits $name]} continue
            set master [get_property $cell ref_name]
            if {[string match sg13g2_sdf* $master] || [string match sg13g2_dly* $master]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            dict set edits $name [list $master [stronger_master $master] $slew [get_full_name [get_nets -of_objects $pin]]]
        }
    }

    # Resize, then buffer each slow gate that has no stronger version
    # The resizer needs fresh estimates between the two (EST-0104).
    dict for {name edit} $edits {
        lassign $edit master stronger slew net
        if {$stronger eq ""} continue
        replace_cell $name $stronger
        puts "eco: pass $pass: $name $master -> $stronger"
        incr resized
    }
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $build/${eco_in}_$corner.spef
    }
    dict for {name edit} $edits {
        lassign $edit master stronger slew net
        if {$stronger ne "" || $slew <= 0.3} continue
        set box [[$block findInst $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
            -buffer_name reset_path_drive_buffer_$buffered -net_name reset_path_drive_$buffered
        puts [format "eco: pass %d: buffer after %s (%s, slew %.3f ns)" $pass $name $master $slew]
        incr buffered
    }
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $build/${eco_in}_$corner.spef
    }
    puts $summary [reset_path_line "after pass $pass"]
}
puts $summary "reset paths: $resized gates resized, $buffered drive buffers"

set ::sta_preset_clear_arcs_enabled 0
