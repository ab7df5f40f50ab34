# ============================================================================
# rc_fit.tcl    Per-layer RC fitted to extraction (generated)
# ============================================================================

# Written by scripts/correlate.tcl from the extraction of r12t/flow/7_route.odb
# with the kit's rules, over the global-route lengths of r12t/flow/6_grt.odb.
# Resistance in kohm/um, capacitance in fF/um. Layers with under 1% of the
# wire keep the kit's values.
set_layer_rc -layer M2  -resistance 3.60314e-02 -capacitance 1.11347e-01
set_layer_rc -layer M3  -resistance 3.59295e-02 -capacitance 1.47984e-01
set_layer_rc -layer M4  -resistance 1.96963e-02 -capacitance 1.54248e-01
set_layer_rc -layer M5  -resistance 1.94048e-02 -capacitance 1.19381e-01
set_layer_rc -layer M6  -resistance 1.17531e-02 -capacitance 1.47747e-01
set_layer_rc -layer M7  -resistance 1.25311e-02 -capacitance 1.47030e-01
set_wire_rc -signal -resistance 3.09495e-02 -capacitance 1.33802e-01
