# ============================================================================
# rc_fit.tcl    Per-layer RC fitted to extraction (generated)
# ============================================================================

# Written by scripts/correlate.tcl from the extraction of build/f3/7_route.odb
# with the kit's rules, over the global-route lengths of build/f3/6_grt.odb.
# Resistance in kohm/um, capacitance in fF/um. Layers with under 1% of the
# wire keep the kit's values.
set_layer_rc -layer M2  -resistance 2.97099e-02 -capacitance 8.77938e-02
set_layer_rc -layer M3  -resistance 3.79825e-02 -capacitance 1.56861e-01
set_layer_rc -layer M4  -resistance 2.04727e-02 -capacitance 1.59179e-01
set_layer_rc -layer M5  -resistance 1.87857e-02 -capacitance 1.13929e-01
set_layer_rc -layer M6  -resistance 1.20887e-02 -capacitance 1.45891e-01
set_layer_rc -layer M7  -resistance 1.25311e-02 -capacitance 1.47030e-01
set_wire_rc -signal -resistance 2.95387e-02 -capacitance 1.27756e-01
