# ============================================================================
# rc_fit.tcl    Per-layer RC fitted to extraction (generated)
# ============================================================================

# Written by scripts/correlate.tcl from the extraction of build/f3/7_route.odb
# with the kit's rules, over the global-route lengths of build/f3/6_grt.odb.
# Resistance in kohm/um, capacitance in fF/um. Layers with under 1% of the
# wire keep the kit's values.
set_layer_rc -layer M2  -resistance 4.10048e-02 -capacitance 8.74694e-02
set_layer_rc -layer M3  -resistance 4.07068e-02 -capacitance 1.55441e-01
set_layer_rc -layer M4  -resistance 2.35721e-02 -capacitance 1.61734e-01
set_layer_rc -layer M5  -resistance 1.93284e-02 -capacitance 1.11759e-01
set_layer_rc -layer M6  -resistance 1.30953e-02 -capacitance 1.45425e-01
set_layer_rc -layer M7  -resistance 1.25311e-02 -capacitance 1.47030e-01
set_wire_rc -signal -resistance 3.53545e-02 -capacitance 1.27325e-01
