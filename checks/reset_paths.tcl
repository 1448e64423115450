# Reset paths from registers through clear pins to ports
# openroad -exit -no_init checks/reset_paths.tcl, with BUILD_DIR, ODB, MODE, CORNER and optionally SPEF and EXTRA_SDC
set check reset_paths
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow setup.tcl]
set database $::env(ODB)
set mode $::env(MODE)
set corner $::env(CORNER)
if {![file readable $database]} { fail "$database is missing" }

read_db $database
source $flow_dir/rc.tcl

# Time the clear and preset pins as arcs to the register outputs, which OpenSTA leaves off by default
set ::sta_preset_clear_arcs_enabled 1

# Read the corner's extraction when given, else estimate from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} { fail "$::env(SPEF) is missing" }
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
    set ::clock_tree_built 1
} else {
    set parasitics "placement estimate"
}
read_sdc constraints/$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}
if {$parasitics eq "placement estimate"} {
    estimate_parasitics -placement
}
puts "reset_paths: $database, $mode mode, $corner corner, $parasitics"

# Collect the clear and preset pins of every register
set clear_pins [all_registers -async_pins]
if {[llength $clear_pins] == 0} { fail "no register has a clear or preset pin" }
puts "reset_paths: [llength $clear_pins] clear and preset pins"

# Launch points of each reset and the ports that it clears, each held to its own output delay
# In the functional mode a neighbour's acknowledge raises the core and register resets from a
# clk_reg register, and a reset port's own fall clears its domain at once and asynchronously, so
# paths that start at the ports have no budget there. The turbo decoder's side has only its port.
# In scan shift the tester drives the reset ports, which reach the clear pins directly.
set core_ports {dci_valid demap_ready mtch_tvalid}
set reg_ports {csr_awready csr_wready csr_arready csr_bvalid csr_rvalid csr_irq}
if {$mode eq "func"} {
    set groups [list \
        [get_cells -quiet u_clock_reset.view_hold*] $core_ports \
        [get_cells -quiet u_clock_reset.reg_block*] $reg_ports]
} else {
    set groups [list \
        [get_ports {rst_core_n rst_reg_n rst_tdec_n}] [concat $core_ports $reg_ports tdec_ready]]
}

# Report the worst path from each launch point through a clear pin to each port, setup and hold
# The scan shift constraints drop the hold check of the reset ports, which switch only between loads.
set checks {max setup min hold}
if {$mode eq "shift"} {
    set checks {max setup}
    puts "reset_paths: note: hold not checked in the shift mode, whose constraints drop it for the reset ports"
}
set failed 0
set all_ports {}
foreach {launch ports} $groups {
    if {[llength $launch] != 1 && $mode eq "func"} {
        fail "expected one request register in a group, found [llength $launch]"
    }
    set all_ports [concat $all_ports $ports]
    foreach port $ports {
        foreach {delay kind} $checks {
            set paths [find_timing_paths -path_delay $delay -from $launch -through $clear_pins -to [get_ports $port] -group_path_count 1]
            if {[llength $paths] == 0} {
                puts "reset_paths: FAIL $port $kind: no path from [get_full_name [lindex $launch 0]] through a clear pin"
                set failed 1
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            if {![string is double -strict $slack]} {
                puts "reset_paths: FAIL $port $kind: slack '$slack' is not a number"
                set failed 1
                continue
            }
            set verdict [expr {$slack < 0.0 ? "FAIL" : "pass"}]
            if {$slack < 0.0} { set failed 1 }
            puts [format "reset_paths: %-4s %-12s %-5s slack %7.3f ns from %s" $verdict $port $kind $slack $start]
        }
    }
}

# Write the worst setup paths in full
set report $build/reports/reset_paths_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Reset paths through clear pins to ports, $mode mode, $corner corner, $parasitics"
close $channel
foreach {launch ports} $groups {
    report_checks -path_delay max -from $launch -through $clear_pins -to [get_ports $ports] -group_path_count 10 \
        -fields {slew cap fanout} -digits 3 >> $report
}

if {$failed} {
    puts "reset_paths: FAIL in the $mode mode at the $corner corner"
    exit 1
}
puts "reset_paths: every port met its budget through the clear pins in the $mode mode at the $corner corner"
