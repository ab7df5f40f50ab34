# ============================================================================
# rc_fit.tcl    Per-layer RC fitted to extraction (generated)
# ============================================================================

# Written by scripts/correlate.tcl from the extraction of p5/flow/7_route.odb
# with the kit's rules, over the global-route lengths of p5/flow/6_grt.odb.
# Resistance in kohm/um, capacitance in fF/um. Layers with under 1% of the
# wire keep the kit's values.
set_layer_rc -layer M2  -resistance 3.44865e-02 -capacitance 1.05867e-01
set_layer_rc -layer M3  -resistance 3.68307e-02 -capacitance 1.57240e-01
set_layer_rc -layer M4  -resistance 1.99406e-02 -capacitance 1.58759e-01
set_layer_rc -layer M5  -resistance 1.87233e-02 -capacitance 1.38926e-01
set_layer_rc -layer M6  -resistance 1.18218e-02 -capacitance 1.36418e-01
set_layer_rc -layer M7  -resistance 1.25311e-02 -capacitance 1.47030e-01
set_wire_rc -signal -resistance 3.06756e-02 -capacitance 1.36241e-01
