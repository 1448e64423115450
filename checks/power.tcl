# Power of a routed design on one run's activity, typical corner, extracted parasitics
# Environment: ODB, SPEF, SAIF, SCOPE and REPORT. Writes report_power to REPORT, the power of
# each instance to REPORT.instances and the count of annotated pins to REPORT.annotation.
set_thread_count 4
foreach name {ODB SPEF SAIF SCOPE REPORT} {
    if {![info exists ::env($name)]} {
        puts "power: FAIL $name is not set"
        exit 1
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
utl::teeStringBegin
read_saif -scope $::env(SCOPE) $::env(SAIF)
set saif_log [utl::teeStringEnd]

# Count the pins without activity, and those of them on clock nets
# An unannotated pin takes a default activity, and a clock pin the full clock rate.
report_activity_annotation -report_unannotated > $::env(REPORT).unannotated
set block [ord::get_db_block]
set unannotated 0
set clock_pins {}
set channel [open $::env(REPORT).unannotated]
while {[gets $channel line] >= 0} {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    set iterm [$block findITerm [string map {\\ {}} $name]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        lappend clock_pins $name
    }
}
close $channel
set channel [open $::env(REPORT).annotation w]
puts $channel $saif_log
puts $channel "Unannotated $unannotated pins, [llength $clock_pins] of them on clock nets"
puts $channel [join $clock_pins \n]
close $channel
report_power -digits 6 > $::env(REPORT)
report_power -instances [get_cells -hierarchical *] -digits 6 > $::env(REPORT).instances
puts "power: wrote $::env(REPORT)"
