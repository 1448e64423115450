# Floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Size the outline
# The core gives the final revision 54% utilization after scan replacement at about 3:2
# (doc/plan.rst, Floorplan). Its width leaves a 247 um gap between the two SRAMs of a row,
# and its height holds the SRAM column, channel C1 and the ACS strip.
set core_size {1816.32 1209.60}
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil([lindex $core_size 0] / $site_width) * $site_width}]
set core_height [expr {ceil([lindex $core_size 1] / $row_height) * $row_height}]

# Leave about 10 um outside the core, in whole sites and rows
set core_x [expr {ceil(10.0 / $site_width) * $site_width}]
set core_y [expr {ceil(10.0 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Lay routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs
source $flow_dir/macro_plan.tcl
set planned [lmap {wrapper orient x y} $macro_plan {set wrapper}]
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [lindex [split [$inst getName] ./] 0]
    if {$wrapper ni $planned} {
        stage_fail "macro [$inst getName] has no place in the plan"
    }
    dict set macros $wrapper $inst
}
foreach {wrapper orient x y} $macro_plan {
    if {![dict exists $macros $wrapper]} {
        stage_fail "planned macro $wrapper is not in the netlist"
    }
    set inst [dict get $macros $wrapper]
    set x_dbu [expr {round(($core_x + $x) * $dbu / $grid) * $grid}]
    set y_dbu [expr {round(($core_y + $y) * $dbu / $grid) * $grid}]
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-24s %-32s %-2s at (%.3f, %.3f) core um" [$inst getName] [[$inst getMaster] getName] \
        $orient [expr {double([$box xMin]) / $dbu - $core_x}] [expr {double([$box yMin]) / $dbu - $core_y}]]
}

# Check the macros against the core and each other
set core [$block getCoreArea]
set names [dict keys $macros]
foreach wrapper $names {
    set box [[dict get $macros $wrapper] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_fail "$wrapper lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        stage_fail "$wrapper is off the manufacturing grid"
    }
    foreach other [lrange $names [expr {[lsearch $names $wrapper] + 1}] end] {
        set box2 [[dict get $macros $other] getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            stage_fail "$wrapper overlaps $other"
        }
    }
}

# Cut rows under the macros
cut_rows

# Keep cells off the macro edges without pins
# The pin edge is found from the SRAM's own signal pins, so a turned macro moves its keep-outs too.
set halo [expr {round(10.0 * $dbu)}]
foreach wrapper $names {
    set inst [dict get $macros $wrapper]
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend pin_y [$pin yMin] [$pin yMax]
    }
    set low [expr {[tcl::mathfunc::min {*}$pin_y] - [$box yMin]}]
    set high [expr {[$box yMax] - [tcl::mathfunc::max {*}$pin_y]}]
    set pin_edge [expr {$low < $high ? "bottom" : "top"}]
    set strips [dict create \
        left   [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] \
        right  [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] \
        bottom [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]] \
        top    [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
    dict unset strips $pin_edge
    dict for {edge strip} $strips {
        set clipped [clip_to_core $core $strip]
        if {![llength $clipped]} continue
        lassign $clipped x1 y1 x2 y2
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    }
    puts "floorplan: $wrapper pins face $pin_edge, keep-outs on [join [dict keys $strips] {, }]"
}

# Keep logic out of the row-2 gap
# The gap is the only vertical passage between the SRAM rows, so its tracks are kept for crossing nets.
# The blockage is soft, so that legalization can still put the clock root and repair buffers there.
set gap_box {784.48 614.36 1031.84 805.70}
lassign $gap_box x1 y1 x2 y2
set gap [odb::dbBlockage_create $block \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
    [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
$gap setSoft
puts "floorplan: soft blockage over the row-2 gap"

# Place the pins from the pin plan
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$base\[$bit\]" }
        } else {
            lappend ports $name
        }
    }
    return $ports
}
set placed [dict create]
foreach group $pin_groups {
    lassign $group edge layer start end names
    set ports [expand_ports $names]
    set step [expr {($end - $start) / [llength $ports]}]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            stage_fail "pin plan names $port, which the netlist lacks"
        }
        if {[dict exists $placed $port]} {
            stage_fail "pin plan names $port twice"
        }
        set offset [expr {$edge in {west east} ? $core_y : $core_x}]
        set along [expr {$offset + $start + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0.5 [expr {round($along / 0.42) * 0.42}]]; set size {1.0 0.2} }
            east  { set location [list [expr {$die_width - 0.5}] [expr {round($along / 0.42) * 0.42}]]; set size {1.0 0.2} }
            south { set location [list [expr {round($along / 0.48) * 0.48}] 0.5]; set size {0.2 1.0} }
            north { set location [list [expr {round($along / 0.48) * 0.48}] [expr {$die_height - 0.5}]]; set size {0.2 1.0} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set placed $port $edge
        incr index
    }
    puts "floorplan: [llength $ports] pins on the $edge edge, $layer, $start to $end um"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        stage_fail "port [$bterm getName] is missing from the pin plan"
    }
}

# Write the pin placement for comparison between revisions
set channel [open $reports/pins.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $channel

# Share tie cells
# Each tie cell serves up to eight pins, the Liberty fanout limit, taken in name order so that
# one tie serves neighbouring bits of one register. The reset pins of data flops alone would
# otherwise take some 3,600 tie cells, over 3% of the core.
set tie_fanout 8
set db [ord::get_db]
foreach {master port prefix} {sg13g2_tiehi L_HI tie_high sg13g2_tielo L_LO tie_low} {
    set tie_master [$db findMaster $master]
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tie_master} continue
        set net [[$inst findITerm $port] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm] }
        }
        if {[llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set loads [lsort -dictionary -index 0 $loads]
    set count 0
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_$count]
        set net [odb::dbNet_create $block ${prefix}_net_$count]
        [$tie findITerm $port] connect $net
        foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    puts "floorplan: [llength $loads] pins tied by $count $master cells"
}

# Drop the mapper's buffers
remove_buffers

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
