# ============================================================================
# canoas_tdl.toml    Sign-off configuration of the canoas_tdl level
# ============================================================================

include = [
  "signoff/canoas_tdl.limits.toml",
  "signoff/bumps.toml",
  "signoff/canoas_tdl.common.toml",
]
design  = "design.json"

# The run of the same layout at the 941 ps of the 1.0625 GHz grade gives
# -D grade=-941, so that its figures are recorded under canoas_tdl-941
# and its reports go to build/signoff/canoas_tdl-941.
name = "canoas_tdl$grade"

# The build folder of the flow; another run is judged with -D build=FOLDER.
[vars]
build = "build/flow"
# The functional period of clk in ps (constraints/clocks.sdc) and the
# period of the power workload in ns. The run of the same layout at the
# 1.0625 GHz grade gives -D grade=-941 -D core_period_ps=941
# -D workload_period_ns=0.941.
core_period_ps = "833"
workload_period_ns = "0.833"
grade = ""

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Release 1.4 base goals
# ----------------------------------------------------------------------------

# The 1.2 GHz grade on the outline of release 1.2. The cell area allows
# 80 um2 of spare cells over the 6,800 um2 of release 1.3. The hold buffer
# count is not a sign-off figure and is checked by make signoff from the
# flow's own cell report.
[[goal]]
figure = "period_ns"
max    = 0.834

[[goal]]
figure = "cell_area_um2"
max    = 6880

[[goal]]
figure = "power_mw"
max    = 75.0
