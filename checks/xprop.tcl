# Four-state check of the control outputs after reset
package require json

proc fail {message} {
    puts "xprop: FAIL $message"
    exit 1
}

if {[llength $argv] < 2} {
    fail "usage: tclsh checks/xprop.tcl DESIGN_JSON WORK_FOLDER ?RTL_ROOT?"
}
lassign $argv design_json work rtl_root
if {$rtl_root eq ""} { set rtl_root . }
set check_dir [file dirname [info script]]
file mkdir $work

# Read the design file
if {[catch {open $design_json} channel]} { fail "cannot read $design_json" }
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set defines {-DFUNCTIONAL}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    dict for {name value} [dict get $design defines] { lappend defines -D$name=$value }
}
puts "xprop: $top from $design_json, RTL under $rtl_root, defines $defines"

# Collect bench, kit models and RTL
if {![info exists ::env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sources [list $check_dir/xprop_tb.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro {512x64 256x64 64x64} {
    lappend sources $sram_dir/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
}
lappend sources tb/cells/sg13g2_slgcp_1.v
foreach file [dict get $design files] {
    lappend sources [file join $rtl_root $file]
}
foreach file $sources {
    if {![file readable $file]} { fail "missing source $file" }
}

# Compile in Icarus
set image $work/xprop.vvp
file delete -force $image
puts "xprop: compiling [llength $sources] files with iverilog -g2012"
if {[catch {exec iverilog -g2012 -I $check_dir -s xprop_tb {*}$defines -o $image {*}$sources 2>@1} message]} {
    puts $message
    fail "iverilog stopped"
}
if {$message ne ""} { puts $message }
if {![file exists $image]} { fail "iverilog wrote no image" }

# Run the bench and pass its progress through
puts "xprop: running $image"
set log [open $work/xprop.log w]
set bench_pass 0
set bench_fail 0
set run [open "|timeout 600 vvp -n $image 2>@1" r]
while {[gets $run line] >= 0} {
    puts $line
    puts $log $line
    if {$line eq "XPROP PASS"} { set bench_pass 1 }
    if {[string match "XPROP FAIL*" $line]} { set bench_fail 1 }
}
set run_status [catch {close $run} message]
close $log

if {$run_status} { fail "vvp ended with an error or timed out: $message" }
if {$bench_fail || !$bench_pass} { fail "a control output was unknown after reset, see $work/xprop.log" }
puts "xprop: PASS"
