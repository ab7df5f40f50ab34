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

[frozen]
start  = "$build/final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.4 base: the ECO connects spare cells and routes its nets on M1 to M5"

# ----------------------------------------------------------------------------
# Release 1.4 ECO goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.834

[[goal]]
figure = "power_mw"
max    = 75.0

# The nets whose pins change (doc/eco.rst): four blank nets, the
# underflow OR, eight new nets and the tie nets of the clusters used.
[[goal]]
figure = "nets_rerouted"
max    = 17
