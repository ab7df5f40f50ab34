# ============================================================================
# place.tcl    Global and detailed placement with timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 3_pdn.odb

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The standard cells fill about a third of the free rows, since the macros
# take most of the 52%. A target of 0.55 keeps each group beside its pair.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched by location once the flops have their global places, and before
# repair, so that the new scan nets are buffered and legalized with the rest.
source $::env(FLOW_ROOT)/flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Broadcast nets are buffered to 24 loads. A select net of 45 loads across
# a lane group read 31 ps more wire delay to its far pin once routed than
# its global-route estimate (run dev-route), the largest error of the RC
# correlation. The limit is the flow's own and not in the SDC.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement

# Legalization after the first repair cost the worst path 12 ps (run
# f5-place), so repair runs once more on the legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
write_db $::env(BUILD)/4_place.odb
