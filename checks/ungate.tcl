# Netlist without its fine clock gates
set ::env(CORNER) slow
source [file join [file dirname [info script]] .. flow setup.tcl]
set check ungate
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
set netlist $::env(NETLIST)
set output $::env(UNGATED_NETLIST)
set block [read_netlist $netlist]

# Replace every gate outside u_clock_reset by a direct connection
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[string match u_clock_reset.* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $clock_net
    }
    odb::dbInst_destroy $inst
    if {[llength [$gated_net getBTerms]] == 0} { odb::dbNet_destroy $gated_net }
    incr removed
}
puts "ungate: replaced $removed fine clock gates by wires"

write_verilog $output
puts "ungate: wrote $output"
