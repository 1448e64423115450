# SRAM places and orientations
# Lower-left corners are in core um. Orientation turns each pin edge towards its logic.
set macro_plan {
    u_rb0      R0    0.0   1018.26
    u_rb1      R0 1031.84   1018.26
    u_rb2      MX    0.0    614.36
    u_rb3      MX 1031.84    614.36
    u_cb_ram   R0    0.0    540.00
    u_surv_ram MX    0.0      0.0
    u_pbch_ram R0 1031.84    485.58
}

# Clip a keep-out strip to the core, empty where nothing is left
proc clip_to_core {core strip} {
    lassign $strip x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} { return {} }
    return [list $x1 $y1 $x2 $y2]
}
