# ============================================================================
# report_timing.tcl    Stage timing in one sign-off mode
# ============================================================================

# One session reads one mode, as sign-off does. The Makefile runs it for
# each mode and the sessions append to reports/<stage>_timing.rpt.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set stage $::env(REPORT_STAGE)
set checkpoint $::env(REPORT_CHECKPOINT)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
load_design $checkpoint

# ----------------------------------------------------------------------------
# Parasitics by stage
# ----------------------------------------------------------------------------

switch $stage {
  synth {
    set parasitics "none (netlist)"
  }
  floorplan - pdn - place - cts {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  grt {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
  }
  default {
    set spef $build/reports/${stage}_timing.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(FLOW_CORNERS) {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted (kit rules)"
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so they are read again
# with the parasitics in place, as sign-off reads them.
read_constraints

# ----------------------------------------------------------------------------
# Worst slack, setup at SS, hold at SS and FF
# ----------------------------------------------------------------------------

set report_file $build/reports/${stage}_timing.rpt
set margin_name "[string toupper $stage]_SETUP_MARGIN"
set margin [expr {[info exists ::env($margin_name)] ? $::env($margin_name) : ""}]

set setup_ss [sta::worst_slack -max -scene SS]
set hold_ss [sta::worst_slack -min -scene SS]
set hold_ff [sta::worst_slack -min -scene FF]
set tns_ss [sta::total_negative_slack -max -scene SS]

set report [open $report_file a]
puts $report "============================================================================"
puts $report "$stage, mode $::SIGNOFF_MODE, $checkpoint, parasitics $parasitics"
puts $report "============================================================================"
puts $report [format "%-28s %10.1f ps" "worst setup slack at SS" $setup_ss]
puts $report [format "%-28s %10.1f ps" "total negative setup slack" $tns_ss]
puts $report [format "%-28s %10.1f ps" "worst hold slack at SS" $hold_ss]
puts $report [format "%-28s %10.1f ps" "worst hold slack at FF" $hold_ff]
puts $report [format "%-28s %10d" "max slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-28s %10d" "max capacitance violations" [sta::max_capacitance_violation_count]]
if {$margin ne ""} {
  set verdict [expr {$setup_ss >= $margin ? "met" : "missed by [format %.1f [expr {$margin - $setup_ss}]] ps"}]
  puts $report [format "%-28s %10s ps, %s" "stage setup margin" $margin $verdict]
}
if {$::SIGNOFF_MODE eq "shift"} {
  puts $report "OpenSTA passes no clock through an ICG whose SE is held at 1, so the"
  puts $report "registers behind clock gates are unclocked in this mode. Sign-off times them."
}
puts $report ""
close $report

check_setup -verbose >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

# ----------------------------------------------------------------------------
# Worst setup paths at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes SS -sort_by_slack -group_path_count 20 \
  -format end >> $report_file
report_checks -path_delay max -scenes SS -sort_by_slack -group_path_count 20 \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
