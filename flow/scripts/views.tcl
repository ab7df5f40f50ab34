# ============================================================================
# views.tcl    Hand-off views of the routed block
# ============================================================================

# A timing model is written in a session that loads its corner alone.
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top, so the main session starts one session
# a corner with VIEW_CORNER set.
set view_corners {SS TT FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set ::env(FLOW_CORNERS) $::env(VIEW_CORNER)
}
set ::SIGNOFF_MODE func

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set views $build/views
file mkdir $views
set name $::env(DESIGN)

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

# The port driving cell counts into every arc of the model (about 25 ps),
# so the SDC is read here with set_driving_cell left out.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  load_design final.odb
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  read_spef -corner $corner $views/${name}_${corner}.spef
  write_timing_model -scene $corner -library_name ${name}_${corner} -cell_name $name \
    $views/${name}_${corner}.lib
  exit
}

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

load_design final.odb

write_abstract_lef -bloat_occupied_layers $views/$name.lef
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_cell] $views/$name.v
write_sdc -no_timestamp $views/$name.sdc

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $views/${name}_${corner}.spef
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

foreach corner $view_corners {
  exec env VIEW_CORNER=$corner openroad -exit -no_init -threads [ord::thread_count] \
    $::env(FLOW_ROOT)/flow/scripts/views.tcl >@ stdout 2>@ stderr
  if {![file exists $views/${name}_${corner}.lib]} {
    error "views.tcl: no Liberty written for $corner"
  }
}
