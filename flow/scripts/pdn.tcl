# ============================================================================
# pdn.tcl    Power grid from M1 rails to the M9 mesh
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails follow the rows, so they stop at the macro halos and the keep-out
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 1.000
# M8 and M9 carry no signals. Their straps are at the deck's largest width
# (2.0 um, M8.W.5 and M9.W.5) and half the earlier pitch, since these layers
# have 0.40 ohm a square in sign-off and most of the static drop of the
# 1.6 um straps at 21.6 um accrued on them (floorplan notes, Section 7).
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 3.400 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 3.400 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays stand closer than the deck allows between
# cuts (45 nm on V6), so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross each macro and land on its horizontal M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Build and checkpoint
# ----------------------------------------------------------------------------

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD)/3_pdn.odb
