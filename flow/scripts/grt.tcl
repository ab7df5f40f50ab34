# ============================================================================
# grt.tcl    Global route and repair on its parasitics
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 5_cts.odb

set report_file $build/reports/grt.rpt
file delete $report_file

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7 come from the technology
# set-up. M2 and M3 carry the pin access under the dense lane rows.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance are repaired with margin, since a net that met the
# Liberty limit of 320 ps on these estimates reached 339 ps at FF once
# extracted (make signoff build of commit 34845ad).
#
# A design-wide transition limit of 120 ps holds every signal net to a fast
# edge, so that a net whose routed capacitance exceeds its estimate gains
# little delay. Without it, weak fanout and repair buffers left slow edges
# on the nets into macro address pins, which read up to 35% more
# capacitance once routed, and 3 of 500 endpoints of the RC correlation
# were beyond 30 ps (release build of commit 5f58532). With it, run trial3
# repaired 1,412 nets and met the bound (0 of 500, largest 27.7 ps); see
# the correlation record, Section 7. The limit applies in this session
# only: later stages read the constraints again.
estimate_parasitics -global_routing
set_max_transition 120 [current_design]
repair_design -slew_margin 20 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# Repair aims 5 ps past the stage margin, since legalization, the
# incremental route and the reference pin of each mode move the slack by a
# few ps after it.
set setup_target [expr {$::env(GRT_SETUP_MARGIN) + 5}]
repair_timing -setup -setup_margin $setup_target

# Hold is repaired with the func constraints as well, since the port
# budgets of a mode count from its own reference register. Shift is left to
# the flow's own mode, which times the scan paths at the core period,
# because its 10 ns period let hold repair put 216 ps of delay cells on
# stage_position inputs and take func setup to +14.7 ps (run f3-grt-b).
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 10 -setup_margin $setup_target
set ::SIGNOFF_MODE func
read_constraints
repair_timing -hold -hold_margin 10 -setup_margin $setup_target
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
read_constraints
set_dont_use $hold_buffers

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build/reports/grt_congestion_repair.rpt

check_placement -verbose

# ----------------------------------------------------------------------------
# Stage report and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $report_file a]
puts $report [format "%-32s %8.1f ps" "setup slack at SS" [sta::worst_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "total negative slack at SS" [sta::total_negative_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at SS" [sta::worst_slack -min -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at FF" [sta::worst_slack -min -scene FF]]
close $report
report_design_area

write_db $build/6_grt.odb
write_guides $build/6_grt.guide
