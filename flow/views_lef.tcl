# Abstract view
source [file join [file dirname [info script]] views_open.tcl]

# Drop the grid's TopMetal1 straps and TopVia1 vias from this session's copy
# The abstract writer blocks every layer that holds a shape, and TopMetal1 would then be blocked
# over the whole block. The straps stay in the abstract as the supply pins, whose shapes are the pins'.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            if {$layer eq "TopMetal1"} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "views: left $removed TopMetal1 grid shapes out of the abstract"

# Write the abstract with whole-block obstructions on the occupied layers
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp

# Name the generator in the first line
set channel [open $lef.tmp]
set text [read $channel]
close $channel
set channel [open $lef w]
puts $channel "# Generated: $design $::env(REV) abstract from the signed-off database by flow/views_lef.tcl (make views), copied to abstract/ by make views-commit"
puts -nonewline $channel $text
close $channel
file delete $lef.tmp

# Check the layers of pins and obstructions
set pin_layers {}
set obstruction_layers {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} { set section $pin }
    if {[regexp {^  OBS} $line]} { set section OBS }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "OBS"} {
            lappend obstruction_layers $layer
        } else {
            dict lappend pin_layers $layer $section
        }
    }
}
if {[lsort $obstruction_layers] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    stage_fail "abstract obstructs [lsort $obstruction_layers], not Metal1 to Metal5"
}
if {[lsort -unique [dict get $pin_layers TopMetal1]] ne {VDD VSS}} {
    stage_fail "TopMetal1 carries pins other than VDD and VSS"
}
if {[dict exists $pin_layers TopMetal2]} {
    stage_fail "abstract has pins on TopMetal2"
}
dict for {layer pins} $pin_layers {
    puts "views: [llength [lsort -unique $pins]] pins on $layer"
}
puts "views: wrote $lef"
