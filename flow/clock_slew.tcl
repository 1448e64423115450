# Clock-pin slew at the typical corner
# Sign-off holds the slew at every clock pin of a register, clock gate or SRAM to 150 ps at the
# typical corner, which the repair sessions (slow and fast corners) do not time. This session reads
# the typical views and the nominal extraction of one routed database and writes every clock pin
# whose slew exceeds CLOCK_SLEW_TARGET (ns) to reports/CLOCK_SLEW_DB_clock_slew.rpt, worst first,
# for the last ECO round to buffer. It is a session of its own, as the typical corner is not loaded
# beside the repair corners. Run R20 met 156.75 ps at the far end of a 656 um tree net in the base
# revision, where sign-off's clock check failed.
set build $::env(BUILD_DIR)
set reports $build/reports
set db_name $::env(CLOCK_SLEW_DB)
set target $::env(CLOCK_SLEW_TARGET)
set limit 0.150

# Typical views, as sign-off reads them
define_corners typ
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $build/$db_name.odb
# The nominal extraction of the round (flow/rc.tcl, extract_corners), unscaled
read_spef $build/${db_name}_typ.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Every clock pin of a register, clock gate or SRAM
set rows {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
            puts "FAIL: clock pin [$inst getName]/[[$iterm getMTerm] getName] not found by the timer"
            exit 1
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            puts "FAIL: no slew at [get_full_name $pin]"
            exit 1
        }
        incr count
        lappend rows [list $slew [get_full_name $pin]]
    }
}
if {$count == 0} {
    puts "FAIL: no clock pin found in $db_name"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set channel [open $reports/${db_name}_clock_slew.rpt w]
puts $channel "# Clock pins of $db_name over [format %.3f $target] ns of slew at the typical corner, worst first (flow/clock_slew.tcl)"
puts $channel "# [format "%d clock pins timed, worst %.4f ns at %s" $count {*}[lindex $rows 0]]"
set listed 0
set beyond 0
foreach row $rows {
    lassign $row slew name
    if {$slew <= $target} break
    puts $channel [format "%.4f %s" $slew $name]
    incr listed
    if {$slew > $limit} { incr beyond }
}
close $channel
puts [format "clock slew: %s: %d clock pins, worst %.4f ns at %s; %d over the target of %.3f ns, %d over sign-off's %.3f ns" \
    $db_name $count {*}[lindex $rows 0] $listed $target $beyond $limit]
