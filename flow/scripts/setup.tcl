# ============================================================================
# setup.tcl    Common OpenROAD session set-up for every stage
# ============================================================================

set build $::env(BUILD)
set flow_root $::env(FLOW_ROOT)
source $build/tech/files.tcl
source $build/tech/cell_lists.tcl

file mkdir $build/reports $build/logs

set clock_tree_checkpoints {5_cts.odb 6_grt.odb 7_route.odb 7_eco.odb final.odb}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read again after clock tree synthesis, with ::clock_tree_built set, so
# that the port budgets follow the tree.
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $::flow_root/$sdc
  }
  planned_skew
}

# The 33 registers of the stage sample (the sample position and
# sample_seen), by the names that synthesis gives them.
proc stage_sample_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_phase\.|sample_row|sample_seen)} [$inst getName]]
        && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Before the clock tree, the clock pins of the stage sample registers carry
# the lag that the tree stage gives their leaf (FLOW_STAGE_SAMPLE_LAG, used
# by cts.tcl) as ideal latency, so that placement and its repair see the
# skew that the tree will build. Once the tree is built the propagated
# arrivals stand, and the planned latency is taken off.
proc planned_skew {} {
  if {![info exists ::env(FLOW_STAGE_SAMPLE_LAG)]} {
    error "setup.tcl: FLOW_STAGE_SAMPLE_LAG is not set (flow/config.mk)"
  }
  set pins [lmap inst [stage_sample_registers] {sta::find_pin "[$inst getName]/CLK"}]
  if {[llength $pins] == 0} {
    return
  }
  if {$::clock_tree_built} {
    if {[info exists ::planned_skew_pins]} {
      unset_clock_latency $::planned_skew_pins
      unset ::planned_skew_pins
    }
  } else {
    set_clock_latency $::env(FLOW_STAGE_SAMPLE_LAG) $pins
    set ::planned_skew_pins $pins
  }
}

# ----------------------------------------------------------------------------
# Design, libraries by corner, parasitic estimates
# ----------------------------------------------------------------------------

# Every stage starts with load_design and the checkpoint before it
# (1_synth.v, 2_floorplan.odb and so on).
proc load_design {checkpoint} {
  global build tech_lef cell_lefs macro_lefs macro_libs liberty vts dont_use

  if {[file extension $checkpoint] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  } else {
    read_db $build/$checkpoint
  }

  # The kit's SIMPLE libraries put timing groups on output pins, which
  # OpenSTA skips with a warning for each (STA-1212), as the kit's flow does.
  suppress_message STA 1212

  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach vt $vts {
      foreach library $liberty($corner,$vt) {
        read_liberty -corner $corner $library
      }
    }
    foreach library $macro_libs {
      read_liberty -corner $corner $library
    }
  }

  if {[file extension $checkpoint] eq ".v"} {
    read_verilog $build/$checkpoint
    link_design $::env(DESIGN)
  }

  source $build/tech/rc.tcl
  if {[file exists $::flow_root/flow/rc_fit.tcl]} { source $::flow_root/flow/rc_fit.tcl }
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    source $build/tech/layers.tcl
  }

  # Clock wires are estimated as M5 (19 ohm/um), because the kit's own
  # clock estimate (51 ohm/um) lies far above the layers that the tree uses.
  set_wire_rc -clock -layer $::env(FLOW_CLOCK_WIRE_LAYER)

  set_dont_use $dont_use

  set ::clock_tree_built [expr {$checkpoint in $::clock_tree_checkpoints}]
  read_constraints
}
