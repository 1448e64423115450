# Extraction at the sign-off corners
# One nominal extraction is scaled by each corner's factor, and itself serves the typical corner
# of the power analysis. Only capacitance is scaled, as sign-off does. Scaling resistance too had
# put R11's final design 0.05 ns closer to a hold miss at the fast corner than sign-off found it.
proc extract_corners {tag} {
    global build platform rc_factor corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $build/${tag}_typ.spef
    set applied 1.0
    foreach corner $corners {
        set factor [expr {[dict get $rc_factor $corner] / $applied}]
        adjust_rc -cc_factor $factor -gndc_factor $factor
        set applied [dict get $rc_factor $corner]
        write_spef $build/${tag}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $build/${tag}_$corner.spef
    }
}
