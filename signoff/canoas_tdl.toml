# ============================================================================
# canoas_tdl.toml    Sign-off configuration of the canoas_tdl level
# ============================================================================

include = "signoff/canoas_tdl.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"
