# ============================================================================
# eco.tcl    Timing repair on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
set ::SIGNOFF_MODE func
load_design 7_route.odb

set block [ord::get_db_block]
set report_file $build/reports/eco.rpt
file delete $report_file

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the session's wires, and the
# router then finds breaks on unchanged nets (DRT-0206, release build of
# commit ed38801). The repair therefore reads the SPEF that route.tcl wrote
# from the same wires, and extraction comes only after the final write.
proc read_parasitics {spef} {
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
  read_constraints
}

proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/7_eco.spef
  read_parasitics $::build/7_eco.spef
}

proc slack_line {label} {
  set report [open $::report_file a]
  puts $report [format "%-12s setup SS %8.1f ps   hold SS %8.1f ps   hold FF %8.1f ps   slew %4d   cap %4d" $label \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
}

# One session reads one mode cleanly, so func alone is reported here.
read_parasitics $build/7_route.spef
slack_line "before, func"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance is recorded with its master, place and the net of each
# pin, so that the nets of new, resized, moved and pin-swapped cells alone
# are rerouted. A pin swap left out of this record broke the connectivity
# check of the router (DRT-0206, release trial of commit e4ab4e8).
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [instance_state $inst]
  }
  return $states
}
set before [instance_states]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock drivers over the slew limit
# ----------------------------------------------------------------------------

# The tree is split for slew on placement estimates. Once routed, a BUFx8
# leaf of 30 registers beside the entry-row pins reached 60.2 ps at TT,
# over the 60 ps of the constraints (run p5), so each tree buffer whose
# pins pass clock_slew_limit at SS takes the next wider clock buffer.
set clock_slew_limit 55.0

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [sta::scenes] max 0 3]
        if {[string is double -strict $value] && $value > $worst} {
          set worst $value
        }
      }
    }
  }
  return $worst
}

set clock_masters [lsort -integer -index 1 [lmap name $clock_buffers {
  list $name [[[ord::get_db] findMaster $name] getWidth]
}]]
set upsized_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  set master [$inst getMaster]
  if {[$master getName] ni $clock_buffers} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set index [lsearch -exact -index 0 $clock_masters [$master getName]]
  foreach candidate [lrange $clock_masters [expr {$index + 1}] end] {
    if {[lindex $candidate 1] > [$master getWidth] && [string match *_[lindex [split [$master getName] _] end] [lindex $candidate 0]]} {
      replace_cell [$inst getName] [lindex $candidate 0]
      puts "eco.tcl: [$inst getName] [$master getName] to [lindex $candidate 0], [format %.1f $slew] ps at its pins"
      incr upsized_clock
      break
    }
  }
}
puts "eco.tcl: $upsized_clock clock buffers upsized for slew"

# Hold is repaired with the func constraints and then with the flow's own,
# which leave scan_en free and time the scan paths at the core period.
# The shift constraints are not used, because their 10 ns period hides the
# func setup paths from the repair. Setup is repaired only where the
# detailed-route margin is lost, and slew and capacitance only where a pin
# breaks its limit, because each change reroutes the die and a resized
# cell once left a neighbour's scan-enable pin without access (DRT-1231,
# run dev-eco, for a setup repair at +17.0 ps).
set setup_target [expr {$::env(ROUTE_SETUP_MARGIN) + 3}]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}

# Setup repair sizes cells and swaps their Vt, and adds no buffer, because
# rebuffering on the routed database stopped with RSZ-0074, a net whose
# global route reached one of its two pins (run r13a).
# Hold repair may take setup down to the route margin. The sample
# registers' hold from stage_valid was left at -0.1 ps because their setup
# from stage_position, at 25.3 ps, could not pay for a buffer and 3 ps
# more (run b3).
unset_dont_use $hold_buffers
foreach mode {func flow} {
  if {$mode eq "flow"} {
    unset ::SIGNOFF_MODE
    unset_case_analysis [get_ports scan_en]
  }
  read_constraints
  if {[sta::worst_slack -max -scene SS] < $::env(ROUTE_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 4 -setup_margin $::env(ROUTE_SETUP_MARGIN)
}
set_dont_use $hold_buffers

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of each net on a changed cell are removed, so that global and
# detailed route lay them again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set report [open $report_file a]
puts $report [format "%-32s %8d" "cells added or changed" [llength $changed]]
puts $report [format "%-32s %8d" "nets rerouted" [dict size $touched]]
close $report

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# The router passes over the whole die, which takes about as long as
# the first detailed route, so a repair that changed nothing skips it.
if {[llength $changed] == 0} {
  write_db $build/7_eco.odb
  exit
}

detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set violations [detailed_route_num_drvs]
set report [open $report_file a]
puts $report [format "%-32s %8d" "router violations" $violations]
close $report
if {$violations > 0} {
  write_db $build/7_eco_failed.odb
  error "eco.tcl: $violations violations are left after detailed route"
}

write_db $build/7_eco.odb

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE func
extract_and_read
slack_line "after, func"
