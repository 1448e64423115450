# Clock net split
# Liberty's fanout limit of 8 binds clock nets too. A clock net is one that reaches a register's,
# gate's or SRAM's clock pin. Its loads are shared out, eight at most, over new buffers of one
# master in order of position, so that every load sees one more buffer stage.
set fanout_limit 8
proc reaches_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
proc split_clock_nets {prefix} {
    global block db fanout_limit
    set split_master [$db findMaster sg13g2_buf_16]
    set split 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list $iterm [$box xMin] [$box yMin]]
            }
        }
        if {[llength $loads] <= $fanout_limit} continue

        # Take a data net only where it feeds clock buffers
        if {[$net getSigType] ne "CLOCK" && ![reaches_clock_pin $net]} {
            set clocked 0
            foreach load $loads {
                set sink_net [[[lindex $load 0] getInst] findITerm X]
                if {$sink_net ne "NULL" && [$sink_net getNet] ne "NULL" && [reaches_clock_pin [$sink_net getNet]]} { set clocked 1 }
            }
            if {!$clocked} continue
        }

        set loads [lsort -integer -index 1 $loads]
        set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
            set name ${prefix}[$net getName]_split_$group
            set buffer [odb::dbInst_create $block $split_master ${name}_buffer]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block $name]
            $group_net setSigType CLOCK
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group_net
        }
        puts "split [$net getName] ([llength $loads] loads) over $groups buffers"
        incr split
    }
    return $split
}
