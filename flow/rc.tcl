# Wire RC for parasitic estimates
# Fitted to the nominal extraction of run R11's final routed database: Metal2 to Metal5 capacitance per routed um,
# 0.44 ohm/um and 20 ohm a cut as extracted; Steiner wires 0.183 (clock 0.156) fF and 1.35 (1.62) ohm per um.
set layer_capacitance {Metal2 1.49e-4 Metal3 1.80e-4 Metal4 1.61e-4 Metal5 1.91e-4}
set cut_resistance {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}

# Scale capacitance by the corner's factor
# Sign-off scales the extracted capacitance only, so resistance stays nominal at both corners.
foreach corner $corners {
    set factor [dict get $rc_factor $corner]
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-3 -capacitance 1e-10
    dict for {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $factor}]
    }
    dict for {via resistance} $cut_resistance {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance 1.35e-3 -capacitance [expr {1.834e-4 * $factor}]
    set_wire_rc -corner $corner -clock -resistance 1.62e-3 -capacitance [expr {1.556e-4 * $factor}]
}
