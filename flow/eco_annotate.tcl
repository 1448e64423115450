# Parasitics of a changed routed design
# Sourced by flow/eco_pins.tcl after its database and extraction are read. read_spef drops every
# estimate of a net that its file does not name, so a net that the session has made would be
# timed with its pin capacitance alone, and a net that it has changed with its old wire. In a
# probe on run R27's final database, a new branch of the reset tree was timed without its
# 0.209 pF of wire. annotate therefore reads, for each corner, one file that holds the
# extraction of every unchanged net and the placement estimate of every new or changed net.

# Record each net's pins as extracted
proc net_signature {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
set extracted_signatures [dict create]
foreach net [$block getNets] {
    dict set extracted_signatures [$net getName] [net_signature $net]
}

# Split each corner's extraction into its header and its nets
# A net's section is named by its index in the name map.
set extracted_header [dict create]
set extracted_sections [dict create]
foreach corner $corners {
    set channel [open $build/${eco_in}_$corner.spef]
    set text [read $channel]
    close $channel
    set parts [split [string map [list "\n*D_NET " "\x01"] $text] "\x01"]
    set header [lindex $parts 0]
    if {![regexp {\*R_UNIT 1 OHM} $header]} {
        stage_fail "extraction $build/${eco_in}_$corner.spef does not give resistance in ohm"
    }
    set names [dict create]
    set in_map 0
    foreach line [split $header \n] {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
            continue
        }
        if {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {$in_map && $line ne ""} {
            set in_map 0
        }
    }
    set sections [dict create]
    foreach part [lrange $parts 1 end] {
        set token [lindex [split $part " "] 0]
        set name [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
        dict set sections $name $part
    }
    if {[dict size $sections] == 0} {
        stage_fail "no net in extraction $build/${eco_in}_$corner.spef"
    }
    dict set extracted_header $corner $header
    dict set extracted_sections $corner $sections
}

# Estimate every net, then read the extraction with the changed nets' estimates in place
# The estimate gives resistance in kilohm, the extraction in ohm.
proc annotate {} {
    global block build eco_out corners extracted_signatures extracted_header extracted_sections
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $extracted_signatures $name] || [dict get $extracted_signatures $name] ne [net_signature $net]} {
            dict set changed $name 1
        }
    }
    estimate_parasitics -placement -spef_file $build/${eco_out}_estimate.spef
    foreach corner $corners {
        set channel [open $build/${eco_out}_estimate_$corner.spef]
        set text [read $channel]
        close $channel
        set parts [split [string map [list "\n*D_NET " "\x01"] $text] "\x01"]
        if {![regexp {\*R_UNIT 1 KOHM} [lindex $parts 0]]} {
            stage_fail "estimate $build/${eco_out}_estimate_$corner.spef does not give resistance in kilohm"
        }
        set estimated [dict create]
        foreach part [lrange $parts 1 end] {
            set name [lindex [split $part " "] 0]
            if {![dict exists $changed $name]} continue
            set lines {}
            set in_res 0
            foreach line [split $part \n] {
                if {[string index $line 0] eq "*"} {
                    set in_res [expr {$line eq "*RES"}]
                } elseif {$in_res && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> nodes value]} {
                    set line "$nodes [expr {$value * 1000.0}]"
                }
                lappend lines $line
            }
            dict set estimated $name [join $lines \n]
        }
        set channel [open $build/${eco_out}_annotated_$corner.spef w]
        puts -nonewline $channel [dict get $extracted_header $corner]
        dict for {name section} [dict get $extracted_sections $corner] {
            if {[dict exists $changed $name]} continue
            puts -nonewline $channel "\n*D_NET $section"
        }
        dict for {name section} $estimated {
            puts -nonewline $channel "\n*D_NET $section"
        }
        puts $channel ""
        close $channel
        read_spef -corner $corner $build/${eco_out}_annotated_$corner.spef
    }
    puts "eco: [dict size $changed] new or changed nets, [dict size $estimated] of them estimated, the others extracted"
    return [dict size $changed]
}
