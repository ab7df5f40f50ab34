# ============================================================================
# canoas_tdl_eco.toml    Sign-off configuration of the row-blanking ECO
# ============================================================================

include = [
  "signoff/canoas_tdl.limits.toml",
  "signoff/bumps.toml",
  "signoff/canoas_tdl.common.toml",
]
design = "$eco/src/design.json"
name   = "canoas_tdl_eco"

[vars]
build = "build/flow"
eco = "build/eco"
core_period_ps = "833"
workload_period_ns = "0.833"

# The patched RTL synthesized by the flow's own script, so that
# equivalence proves the change.
[files]
synth = "$eco/1_synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The changed nets are routed on M2 to M5, and the router takes one via
# from M5 to M6 on the 200 um branch of eco_row_underflow (trial t1), so
# M6 and V5 are the highest layers that the change needs.
[frozen]
start  = "$build/final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "release 1.4 base: the ECO connects spare cells and routes its nets on M2 to M6"

# ----------------------------------------------------------------------------
# Release 1.4 ECO goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.834

[[goal]]
figure = "power_mw"
max    = 75.0

# The plan's count: the 19 nets whose pins change (doc/eco.rst), four
# blank nets, the underflow OR, nine new nets and the tie nets of the five
# clusters used, and the 106 nets that detailed route moved besides them
# on the base of trial t5, which rips up neighbours and clock trunks
# (runs/release14.rst, Section 2).
[[goal]]
figure = "nets_rerouted"
max    = 125
