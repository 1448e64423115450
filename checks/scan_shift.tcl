# Scan shift simulation through every chain
set check scan_shift
source [file join [file dirname [info script]] common.tcl]

if {[llength $argv] < 2} { fail "usage: tclsh checks/scan_shift.tcl ODB WORK_FOLDER ?NETLIST?" }
lassign $argv odb work netlist
set check_dir [file dirname [info script]]
file mkdir $work
if {![info exists ::env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }

# Trace the chains and write the database's netlist
# Chain lengths always come from the database. A netlist given on the command line
# is simulated in place of the database's own, to show a broken chain failing.
set chains $work/chains.txt
set ::env(ODB) $odb
set ::env(CHAINS) $chains
set ::env(NETLIST) $work/netlist.v
file delete -force $chains $work/netlist.v
puts "scan_shift: tracing the chains of $odb"
run_tool scan_chains 600 "openroad -exit -no_init -threads 4 $check_dir/scan_chains.tcl"
if {$netlist eq ""} { set netlist $work/netlist.v }
if {![file readable $netlist]} { fail "no netlist at $netlist" }

# Read the chain lengths
set plusargs {}
set channel [open $chains]
set chain_count 0
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) inverted (\d+)} $line -> bit length inverted]} {
        lappend plusargs +length$bit=$length +inverted$bit=$inverted
        incr chain_count
    }
}
close $channel
if {$chain_count != 8} { fail "found $chain_count chains in $chains, not 8" }

# Make cell models from the kit's Liberty
# read_liberty leaves out the clock gate, whose model comes from the bench's cells.
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cells $work/cells.v
puts "scan_shift: writing cell models from [file tail $liberty]"
run_tool cell_models 300 "yosys -q -p {read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells}"
if {![file exists $cells]} { fail "yosys wrote no cell models" }

# Compile the netlist in Icarus
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sources [list $check_dir/scan_shift_tb.v $cells tb/cells/sg13g2_slgcp_1.v \
    $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro {512x64 256x64 64x64} {
    lappend sources $sram_dir/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
}
lappend sources $netlist
set image $work/scan_shift.vvp
file delete -force $image
puts "scan_shift: compiling $netlist"
run_tool compile 900 "iverilog -g2012 -I $check_dir -DFUNCTIONAL -s scan_shift_tb -o $image [join $sources]"
if {![file exists $image]} { fail "iverilog wrote no image" }

# Shift every chain
puts "scan_shift: shifting"
set lines [run_tool shift 1800 "vvp -n $image [join $plusargs]"]
if {"SCAN SHIFT PASS" ni $lines} {
    fail "a chain did not give its pattern back after its length (log in $work/shift.log)"
}
puts "scan_shift: PASS"
