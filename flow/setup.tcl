# Settings shared by the OpenROAD stages
set_thread_count 5

set design vistula_pdcch
set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Route signals on Metal2 to Metal5 only
# TopMetal1 carries the grid and TopMetal2 belongs to the chip.
set signal_layers Metal2-Metal5

# Keep global_connect from naming every don't-touch cell
# Spares and the root gates are don't-touch, and their supplies are connected before that is set.
# The stage's power grid check still finds any supply pin left open.
suppress_message ODB 383

# Stop a stage on its first failed check
proc stage_fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Stop on any legality problem that check_placement reports
proc check_legal {context} {
    utl::teeStringBegin
    check_placement -verbose
    set placement_log [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) DPL-\d+\][^\n]*} $placement_log problem]} {
        stage_fail "[string trim "check_placement $context"]: $problem"
    }
}

# Read the timing views of each corner
# A report session names one corner, as sign-off times them one at a time.
set corner_views {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corners $::env(CORNER)
}
define_corners {*}$corners

# Scale parasitics at the sign-off corners
# Sign-off times the slow corner with 12% more and the fast corner with 12% less capacitance than
# the nominal rules give.
set rc_factor {slow 1.12 fast 0.88}

# Read the standard cells from the platform, as sign-off does
# The kit's own release of the cells (0.1.4) reads the worst setup path of R11's final design 0.24 ns
# slower at the slow corner than the platform's copy (0.1.3). The SRAM views still come from the kit,
# whose A_DOUT has a real max_capacitance where the platform's copies state 6.4e-14 pF, which stops
# the resizer (RSZ-0169). Sign-off reads the same SRAM views.
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach corner $corners {
    set views [dict get $corner_views $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $views stdcell].lib
    foreach master $macro_masters {
        read_liberty -corner $corner $kit_views/sg13g2_sram/lib/${master}_[dict get $views sram].lib
    }
}

# Fill the rows with decap where it fits
# filler_placement takes the widest master first, so the plain fill cells wider than a decap cell
# are left out. Gaps of fewer than four sites get plain fill. remove_fillers takes the decap out
# too, as it is CLASS CORE SPACER, so every refill uses this list.
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set fill_masters [concat $decap_masters {sg13g2_fill_2 sg13g2_fill_1}]

# Fill the rows and stop if any site is left empty
# Right after remove_fillers, filler_placement still sees the removed cells and fills nothing, so
# check_placement reads the placement afresh first. Sites under a hard blockage (a macro halo)
# stay empty, and so do slivers narrower than a site beside a macro.
proc fill_rows {context} {
    global fill_masters decap_masters
    check_legal "before $context"
    filler_placement $fill_masters
    check_legal "after $context"
    set block [ord::get_db_block]
    set spans [dict create]
    set decap 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$master getName] in $decap_masters} {
            incr decap
        } elseif {[$master isFiller]} {
            incr fill
        }
    }
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
    }
    set empty 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set covered [expr {[dict exists $spans [$row_box yMin]] ? [dict get $spans [$row_box yMin]] : {}}]
        foreach box $hard {
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                lappend covered [list [$box xMin] [$box xMax]]
            }
        }
        set x [$row_box xMin]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span x1 x2
            if {$x2 <= $x || $x1 >= [$row_box xMax]} continue
            if {$x1 - $x >= $site} { incr empty [expr {($x1 - $x) * [$row_box dy]}] }
            set x [expr {max($x, $x2)}]
        }
        if {[$row_box xMax] - $x >= $site} { incr empty [expr {([$row_box xMax] - $x) * [$row_box dy]}] }
    }
    if {$empty > 0} {
        stage_fail [format "%s left %.1f um2 of the rows empty" $context [expr {$empty / 1e6}]]
    }
    puts "fill: $context, $decap decap cells and $fill plain fill cells, every site filled"
}

# Keep repair away from gates, holders and the flops without a scan twin
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
