# Extraction at the sign-off corners
# One nominal extraction is scaled by each corner's factor, and itself serves the typical corner
# of the power analysis. Only capacitance is scaled, as sign-off does. Each adjust_rc scales the
# extracted values afresh, not the last scaled ones, so every corner gets its own factor.
proc extract_corners {tag} {
    global build platform rc_factor corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $build/${tag}_typ.spef
    foreach corner $corners {
        set factor [dict get $rc_factor $corner]
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $build/${tag}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $build/${tag}_$corner.spef
    }
}
