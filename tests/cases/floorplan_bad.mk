# ============================================================================
# floorplan_bad.mk    Flow settings off the floorplan targets
# ============================================================================

export FLOORPLAN_UTILIZATION  = 0.60
export FLOORPLAN_ASPECT       = 1.5
export FLOORPLAN_KEEPOUT      = 0.2
export FLOORPLAN_SCAN_CHAINS  = 16
export TECH_SIGNAL_LAYERS     = M1 M7
