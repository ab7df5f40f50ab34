# ============================================================================
# rc_fit.tcl    Per-layer RC fitted to extraction (generated)
# ============================================================================

# Written by scripts/correlate.tcl from the extraction of b3/flow/7_route.odb
# with the kit's rules, over the global-route lengths of b3/flow/6_grt.odb.
# Resistance in kohm/um, capacitance in fF/um. Layers with under 1% of the
# wire keep the kit's values.
set_layer_rc -layer M2  -resistance 3.49715e-02 -capacitance 1.06856e-01
set_layer_rc -layer M3  -resistance 3.58823e-02 -capacitance 1.54666e-01
set_layer_rc -layer M4  -resistance 2.01037e-02 -capacitance 1.59459e-01
set_layer_rc -layer M5  -resistance 1.90150e-02 -capacitance 1.30402e-01
set_layer_rc -layer M6  -resistance 1.18486e-02 -capacitance 1.36866e-01
set_layer_rc -layer M7  -resistance 1.25311e-02 -capacitance 1.47030e-01
set_wire_rc -signal -resistance 3.08177e-02 -capacitance 1.35069e-01
