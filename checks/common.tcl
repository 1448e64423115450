# Shared procedures of the project's checks

# Stop the check with a reason
proc fail {message} {
    puts "$::check: FAIL $message"
    exit 1
}

# Copy a tool's output from its pipe into a log
# The lines go into the caller's variable, and are passed through, the tool's INFO
# messages aside, when echo is 1. Returns 0 when the tool ended with an error or timed out.
proc read_output {pipe path lines_name {echo 0}} {
    upvar $lines_name lines
    set log [open $path w]
    set lines {}
    while {[gets $pipe line] >= 0} {
        puts $log $line
        if {$echo && ![string match {\[INFO *} $line]} { puts $line }
        lappend lines $line
    }
    close $log
    return [expr {![catch {close $pipe}]}]
}

# Run a tool with a time limit in seconds, logging its output
proc run_tool {name seconds command {echo 1}} {
    set pipe [open "|timeout $seconds $command 2>@1" r]
    if {![read_output $pipe $::work/$name.log lines $echo]} {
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
