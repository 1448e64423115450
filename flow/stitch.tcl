# Scan chain stitching
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port
# Clock gates are passed on their CLK pin and buffers on their A pin.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

# Sort flops by domain
# The root-gated clocks and the fine gates below them all come from clk_core.
set chain_plan {clk_core {0 1 2 3 4 5} clk_reg {6} clk_tdec {7}}
set domains [dict create]
# Placement's repair may give a scan flop a stronger drive, and it is stitched like the others.
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_plan $port]} {
        stage_fail "flop [$inst getName] is clocked from '$port', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a U from the south edge
# The west half runs north and the east half comes back south, each in bands swept
# alternately east and west, so that both chain ends lie near the scan pins.
set band_height [expr {30 * $dbu}]
proc serpentine {flops band_height northward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        if {!$northward} { set band [expr {-$band}] }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc u_order {flops band_height} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band_height 1] \
        [serpentine [lrange $by_x $half end] $band_height 0]]
}

# Keep a synchronizer's first stage off the chain end
# Its output must feed the second stage alone, so the nearest other flop closes the chain.
proc sync_first_stage {inst} {
    return [regexp {\.stage1(\[\d+\])?\$} [string map {\\ {}} [$inst getName]]]
}
proc close_chain {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![sync_first_stage [lindex $chain $index 0]]} {
            return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
    }
    stage_fail "a chain holds only synchronizer first stages"
}

# Split each domain into its chains
# clk_core flops are cut into strips of equal count from west to east, chain 0 westmost.
set chains [dict create]
dict for {port numbers} $chain_plan {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    set count [llength $numbers]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        dict set chains [lindex $numbers $part] [close_chain [u_order [lrange $flops $first $last] $band_height]]
    }
}

# Free the scan outputs from their tie cell
set buffer_master [$db findMaster sg13g2_buf_1]
foreach bit [dict keys $chains] {
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}

# Put a port buffer inside the core beside a scan pin
proc port_buffer {bterm name} {
    global block buffer_master
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitch each chain from scan_in to scan_out
# SCD of each flop takes the Q of the one before, and the port buffers face the south pins.
set channel [open $reports/scan_chains.rpt w]
puts $channel [format "%-5s %-8s %6s %9s  %s" chain clock flops "wire um" "first flop / last flop"]
foreach bit [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $bit]
    set clock [lindex [dict keys [dict filter $chain_plan script {port numbers} {expr {$bit in $numbers}}]] 0]

    set input_port [$block findBTerm "scan_in\[$bit\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $input_port connect $input_net
    }
    set input_buffer [port_buffer $input_port scan_in_buffer_$bit]
    [$input_buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block scan_chain_${bit}_head]
    [$input_buffer findITerm X] connect $previous

    set wire 0
    set last_xy {}
    foreach flop $chain {
        lassign $flop inst x y
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {[llength $last_xy]} {
            set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
        }
        set last_xy [list $x $y]
    }

    set output_port [$block findBTerm "scan_out\[$bit\]"]
    set output_buffer [port_buffer $output_port scan_out_buffer_$bit]
    [$output_buffer findITerm A] connect $previous
    set output_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    [$output_buffer findITerm X] connect $output_net
    $output_port connect $output_net

    set first_name [[lindex $chain 0 0] getName]
    set last_name [[lindex $chain end 0] getName]
    set line [format "%-5d %-8s %6d %9.0f  %s / %s" $bit $clock [llength $chain] [expr {double($wire) / $dbu}] $first_name $last_name]
    puts $channel $line
    puts "stitch: chain $bit, $clock, [llength $chain] flops, first $first_name, last $last_name"
}
close $channel

# Check every flop and scan port
set unstitched 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set scd [[$inst findITerm SCD] getNet]
    if {$scd eq [[$inst findITerm Q] getNet]} { incr unstitched }
}
if {$unstitched} {
    stage_fail "$unstitched flops still shift their own Q"
}
foreach bit [dict keys $chains] {
    foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        set net [[$block findBTerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            stage_fail "$port is not connected to its port buffer alone"
        }
    }
}
puts "stitch: [dict size $chains] chains, every flop stitched, report in $reports/scan_chains.rpt"
