# ============================================================================
# config.mk    Flow settings for canoas_tdl by stage
# ============================================================================

export DESIGN                 = canoas_tdl
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

export TECH_VT_PRIMARY        = LVT
export TECH_VT_REPAIR         = SLVT
export TECH_VT_HOLD           = RVT
export TECH_CORNERS           = SS FF TT
export TECH_MACROS            = fakeram_256x128
export TECH_SIGNAL_LAYERS     = M2 M7
export TECH_CLOCK_LAYERS      = M4 M7
export TECH_POWER_LAYERS      = M8 M9
export TECH_POWER_RESISTANCE  = M8 8.4e-3 M9 8.9e-3

# ----------------------------------------------------------------------------
# Every OpenROAD stage
# ----------------------------------------------------------------------------

# SS times setup and hold, FF hold. TT is read only for power.
export FLOW_CORNERS           = SS FF
export FLOW_SDC               = constraints/clocks.sdc constraints/ports.sdc
export FLOW_CLOCK_WIRE_LAYER  = M5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_PARAMETERS       = LANES=128
export SYNTH_ABC_SCRIPT       = area
export SYNTH_DRIVER           = BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF          = 3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION  = 0.52
export FLOORPLAN_ASPECT       = 1.5
export FLOORPLAN_KEEPOUT      = 0.2
export FLOORPLAN_SCAN_CHAINS  = 16

# ----------------------------------------------------------------------------
# Setup margins by stage (ps)
# ----------------------------------------------------------------------------

export PLACE_SETUP_MARGIN     = 75
export CTS_SETUP_MARGIN       = 50
export GRT_SETUP_MARGIN       = 35
export ROUTE_SETUP_MARGIN     = 15
