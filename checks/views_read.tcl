# Views read by the integration tools
set check views_read
source [file join [file dirname [info script]] common.tcl]

if {[llength $argv] != 2} { fail "usage: tclsh checks/views_read.tcl VIEWS WORK" }
lassign $argv views work
file mkdir $work
set design vistula_pdcch
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Warnings that the tools print on these views, each as {tool pattern reason}
# The readers print none on the views of run R11.
set expected {}

foreach tool {openroad sta yosys} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
foreach file [list $views/$design.lef $views/${design}_slow.lib $views/${design}_fast.lib \
        $views/$design.v $views/${design}_func.sdc $views/${design}_shift.sdc $views/${design}_slow.spef $platform/lef/sg13g2_tech.lef] {
    if {![file readable $file]} { fail "$file is missing" }
}

# Run one reader and judge its output: an error or an exit status fails, and so does a warning
# that the list lacks
set failed 0
set seen {}
proc judge {tool name log seconds command} {
    global expected failed seen work
    set pipe [open "|timeout $seconds $command 2>@1" r]
    if {![read_output $pipe $work/$log.log lines]} {
        puts "views_read: FAIL $name exited with an error or ran out of time (log in $work/$log.log)"
        set failed 1
    }
    set warnings 0
    foreach line $lines {
        if {[regexp -nocase {\m(error|fatal)\M} $line]} {
            puts "views_read: FAIL $name: $line"
            set failed 1
            continue
        }
        if {![regexp -nocase {\mwarning\M} $line]} continue
        incr warnings
        set listed 0
        foreach {expected_tool pattern reason} $expected {
            if {$expected_tool eq $tool && [regexp $pattern $line]} {
                set listed 1
                dict incr seen $pattern
            }
        }
        if {!$listed} {
            puts "views_read: FAIL $name: unlisted warning: $line"
            set failed 1
        }
    }
    foreach line $lines {
        if {[regexp {^(read_lef|read_liberty|read_sdc|yosys_ls): } $line]} { puts "views_read: $name: $line" }
    }
    puts "views_read: $name: [llength $lines] lines, $warnings warnings"
}

# Read the abstract into OpenROAD
set script [open $work/read_lef.tcl w]
puts $script "read_lef $platform/lef/sg13g2_tech.lef"
puts $script "read_lef $views/$design.lef"
puts $script {set master [[ord::get_db] findMaster vistula_pdcch]}
puts $script {if {$master eq "NULL"} { puts "ERROR: no vistula_pdcch master" } else { puts "read_lef: vistula_pdcch with [llength [$master getMTerms]] pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um" }}
close $script
puts "views_read: reading $design.lef into OpenROAD"
judge openroad "OpenROAD read_lef" read_lef 300 [list openroad -exit -no_init $work/read_lef.tcl]

# Read each Liberty model into OpenSTA and Yosys
foreach corner {slow fast} {
    set liberty $views/${design}_$corner.lib
    set script [open $work/read_liberty_$corner.tcl w]
    puts $script "read_liberty $liberty"
    puts $script "puts \"read_liberty: \[llength \[get_lib_pins ${design}_$corner/$design/*\]\] pins of $design\""
    close $script
    puts "views_read: reading ${design}_$corner.lib into OpenSTA"
    judge sta "OpenSTA read_liberty $corner" sta_liberty_$corner 300 [list sta -exit -no_init $work/read_liberty_$corner.tcl]
    puts "views_read: reading ${design}_$corner.lib into Yosys"
    judge yosys "Yosys read_liberty $corner" yosys_liberty_$corner 300 [list yosys -p "read_liberty -lib $liberty; ls"]
}

# Read each mode's integration constraints into OpenSTA on the netlist and its slow extraction
foreach mode {func shift} {
    set script [open $work/read_sdc_$mode.tcl w]
    # The standard cells come from the platform, as the flow and sign-off read them
    puts $script "read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        puts $script "read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib"
    }
    puts $script "read_verilog $views/$design.v"
    puts $script "link_design $design"
    puts $script "read_spef $views/${design}_slow.spef"
    puts $script "read_sdc $views/${design}_$mode.sdc"
    puts $script "puts \"read_sdc: $mode setup \[format %.3f \[worst_slack -max\]\] ns, hold \[format %.3f \[worst_slack -min\]\] ns\""
    close $script
    puts "views_read: reading ${design}_$mode.sdc into OpenSTA"
    judge sta "OpenSTA read_sdc $mode" sta_sdc_$mode 900 [list sta -exit -no_init -threads 4 $work/read_sdc_$mode.tcl]
}

# Compare the functional mode's slacks with those of the session that wrote the slow model
set channel [open $work/sta_sdc_func.log]
set found [regexp {read_sdc: func setup (\S+) ns, hold (\S+) ns} [read $channel] -> setup hold]
close $channel
set log $views/logs/liberty_slow.log
if {!$found} { fail "the functional constraints gave no slacks" }
if {![file readable $log]} { fail "$log is missing" }
set channel [open $log]
set text [read $channel]
close $channel
if {![regexp {worst slack max (\S+)} $text -> model_setup] || ![regexp {worst slack min (\S+)} $text -> model_hold]} {
    fail "$log gives no worst slacks"
}
if {abs($setup - $model_setup) > 0.001 || abs($hold - $model_hold) > 0.001} {
    puts "views_read: FAIL integration constraints give setup $setup and hold $hold ns, the model session $model_setup and $model_hold ns"
    set failed 1
} else {
    puts "views_read: integration constraints give the model session's slacks, setup $setup and hold $hold ns at the slow corner"
}

foreach {tool pattern reason} $expected {
    set count [expr {[dict exists $seen $pattern] ? [dict get $seen $pattern] : 0}]
    puts "views_read: listed warning seen $count times ($tool): $reason"
}
if {$failed} {
    puts "views_read: FAIL"
    exit 1
}
puts "views_read: PASS"
