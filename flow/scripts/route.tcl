# ============================================================================
# route.tcl    Detailed route and timing on extracted parasitics
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 6_grt.odb

set report_file $build/reports/route.rpt
file delete $report_file

if {![grt::have_routes]} {
  error "route.tcl: 6_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Layers come from set_routing_layers of the technology set-up.
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $build/reports/route_antennas.rpt

set violations [detailed_route_num_drvs]
set report [open $report_file a]
puts $report [format "%-32s %8d" "router violations" $violations]
close $report
if {$violations > 0} {
  write_db $build/7_route_failed.odb
  error "route.tcl: $violations violations are left after detailed route"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
write_db $build/7_route.odb
write_def $build/7_route.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/7_route.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. They are read again with
# the parasitics in place, as sign-off reads them.
read_constraints

set report [open $report_file a]
puts $report [format "%-32s %8.1f ps" "setup slack at SS" [sta::worst_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "total negative slack at SS" [sta::total_negative_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at SS" [sta::worst_slack -min -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at FF" [sta::worst_slack -min -scene FF]]
close $report
report_checks -path_delay max -scenes SS -group_path_count 5 >> $report_file
report_checks -path_delay min -scenes FF -group_path_count 5 >> $report_file
