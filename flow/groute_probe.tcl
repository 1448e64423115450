# Global route probe of the placed design
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
source $flow_dir/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Picture the placed design
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 2400 $reports/place.png
puts "groute: wrote $reports/place.png"

# Route globally with the layer derating measured at size on this kit
# Metal2 carries the cells' pin access, so it is derated most.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Measure routing use over the row-2 gap
# Gap extent in core um, as in the floorplan
set gap {784.48 614.36 1031.84 805.70}
lassign $gap x1 y1 x2 y2
set x1 [expr {$x1 + double([$core xMin]) / $dbu}]
set x2 [expr {$x2 + double([$core xMin]) / $dbu}]
set y1 [expr {$y1 + double([$core yMin]) / $dbu}]
set y2 [expr {$y2 + double([$core yMin]) / $dbu}]
set channel [open $reports/congestion_gap.rpt w]
foreach direction {Vertical Horizontal All} {
    gui::set_heatmap Routing Direction $direction
    gui::set_heatmap Routing rebuild
    set map $reports/congestion_[string tolower $direction].csv
    gui::dump_heatmap Routing $map
    set values {}
    set source [open $map]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line ,] bx1 by1 bx2 by2 value
        if {$bx1 >= $x1 && $bx2 <= $x2 && $by1 >= $y1 && $by2 <= $y2} { lappend values $value }
    }
    close $source
    if {![llength $values]} {
        stage_fail "no congestion bins found inside the row-2 gap"
    }
    set peak [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set full 0
    foreach value $values {
        if {$value > 100.0} { incr full }
    }
    set summary [format "row-2 gap (%.1f %.1f %.1f %.1f um), %s: %d bins, routing use mean %.1f%%, peak %.1f%%, %d bins over 100%%" \
        $x1 $y1 $x2 $y2 [string tolower $direction] [llength $values] $mean $peak $full]
    puts "groute: $summary"
    puts $channel $summary
}
close $channel

# Picture the congestion map near the gap
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set margin 120.0
save_image -area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -width 1200 $reports/congestion_gap.png
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 2400 $reports/congestion.png
puts "groute: wrote $reports/congestion_gap.png and $reports/congestion.png"
