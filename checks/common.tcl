# Shared procedures of the project's checks

# Stop the check with a reason
proc fail {message} {
    puts "$::check: FAIL $message"
    exit 1
}

# Run a tool with a time limit in seconds, logging its output
# Its lines are passed through, the tool's INFO messages aside, unless echo is 0.
proc run_tool {name seconds command {echo 1}} {
    set log [open $::work/$name.log w]
    set pipe [open "|timeout $seconds $command 2>@1" r]
    set lines {}
    while {[gets $pipe line] >= 0} {
        puts $log $line
        if {$echo && ![string match {\[INFO *} $line]} { puts $line }
        lappend lines $line
    }
    close $log
    if {[catch {close $pipe} message]} {
        fail "$name ended with an error or ran out of time (log in $::work/$name.log)"
    }
    return $lines
}

# Read a netlist in OpenROAD on the platform's LEF and link it
proc read_netlist {netlist} {
    global platform macro_masters design
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_verilog $netlist
    link_design $design
    return [ord::get_db_block]
}
