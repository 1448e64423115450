# Power grid
source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Lay rails on the rows
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Space TopMetal1 pairs so that one VDD and one VSS strap cross every region of rows
# A pair is centred on the 111 um gap column, the narrowest region. At an 80 um pitch the
# neighbouring straps also stay clear of the SRAM edges, where vias would land half on a macro.
set top_pitch 80.0
set top_width 2.2
set gap_centre 840.0
set first [expr {fmod($gap_centre - $top_pitch / 4, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -spacing [expr {$top_pitch / 2 - $top_width}] -offset $first

# Lay horizontal Metal5 straps under TopMetal1, each centred between two rails
# Under TopMetal1 every rail gets a via stack whose Metal5 pad is 0.62 um high, and a strap is wider
# than 0.39 um, so the kit's rule M5.e asks 0.24 um between them. Rows are 3.78 um high and a pair of
# straps spans six rows, so centring every strap between two rails leaves 0.78 um to each pad.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strap_width 1.6
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {12 * $row_height}] \
    -spacing [expr {6 * $row_height - $strap_width}] -offset [expr {2.5 * $row_height}]

# Join rails and straps only under TopMetal1
# Metal5 runs parallel to the rails, so a Metal1 to Metal5 connection would lay vias along whole rows.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAM supply pins with Metal5
# VDD! covers the lowest 38.8 um of a column and VDDARRAY! starts at 45.5 um. VDD stripes at 20 um and
# every 28 um after it reach both in R0 and MX, and none ends half on a pin.
define_pdn_grid -macro -name sram -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 28.0 -spacing 12.2 -offset 6.0 -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply net and SRAM supply pin
# Cells are not placed yet, so only the grid and the macros are judged here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/power_grid_$net.rpt} message]} {
        stage_fail "check_power_grid $net: $message"
    }
    puts "pdn: $net passes check_power_grid"
}
set unconnected 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            stage_fail "[$inst getName]/[$mterm getName] is on no supply net"
        }
        set straps {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} continue
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            set crossed 0
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                if {$y1 >= [$box yMin] && $y2 <= [$box yMax] && $x1 <= [$box xMin] && $x2 >= [$box xMax]} {
                    set crossed 1
                    break
                }
            }
            if {!$crossed} {
                incr unconnected
                puts [format "pdn: %s/%s shape at (%.2f, %.2f) has no Metal5 strap" [$inst getName] [$mterm getName] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            }
        }
    }
}
if {$unconnected} {
    stage_fail "$unconnected SRAM supply pin shapes have no strap"
}
puts "pdn: every SRAM supply pin shape is crossed by a Metal5 strap of its net"

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
