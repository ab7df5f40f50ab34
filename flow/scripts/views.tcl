# ============================================================================
# views.tcl    Hand-off views of the routed block
# ============================================================================

# A timing model is written in a session that loads its corner alone.
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top, so the main session starts one session
# a corner with VIEW_CORNER set. The constraints pick their mode when they
# are read, so the shift-mode SDC also comes from a session of its own
# (VIEW_MODE).
set view_corners {SS FF TT}
if {[info exists ::env(VIEW_CORNER)]} {
  set ::env(FLOW_CORNERS) $::env(VIEW_CORNER)
}
set ::SIGNOFF_MODE [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set views $build/views
file mkdir $views
set name $::env(DESIGN)

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

# The port driving cell counts into every arc of the model (about 25 ps),
# so the constraints are read here with set_driving_cell left out. They
# are not read again after the parasitics, because that put 14 ps on every
# clock-to-output arc of the model.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  load_design final.odb

  read_spef -corner $corner $views/${name}_${corner}.spef
  write_timing_model -scene $corner -library_name ${name}_${corner} -cell_name $name \
    $views/${name}_${corner}.lib
  exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The port budgets name the register nearest the mean clock arrival as
# their reference pin, so the SDC is written after the parasitics are read,
# as the stage reports and sign-off read it.
if {[info exists ::env(VIEW_MODE)]} {
  load_design final.odb

  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $views/${name}_${corner}.spef
  }
  read_constraints
  write_sdc -no_timestamp $views/${name}_$::SIGNOFF_MODE.sdc
  exit
}

foreach file [glob -nocomplain $views/*] {
  file delete $file
}
load_design final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The keep-out is the box of the floorplan's routing obstructions, which
# reaches the north-east corner of the die.
set keepout_layers {}
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout ne "" && $corners ne $keepout} {
    error "views.tcl: routing obstructions of more than one box, $keepout and $corners"
  }
  set keepout $corners
  lappend keepout_layers [[$box getTechLayer] getName]
}
set die [$block getDieArea]
if {$keepout eq "" || [lindex $keepout 2] != [$die xMax] || [lindex $keepout 3] != [$die yMax]} {
  error "views.tcl: no keep-out at the north-east corner of the die"
}

# The abstract obstructs every occupied layer over the whole block. The
# layers that the keep-out holds free are cut back to an L around it, so
# that the chip can place the monitor there. Those are the layers of the
# obstructions and the cell layers below M1, which only cells draw on.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {IMPLANT MASTERSLICE}} {
    lappend keepout_layers [$layer getName]
  }
}

write_abstract_lef -bloat_occupied_layers $views/$name.lef

lassign [lmap value $keepout {format %.3f [expr {$value / double($dbu)}]}] \
  keepout_west keepout_south die_east die_north
set lef_file [open $views/$name.lef]
set lef [read $lef_file]
close $lef_file
set obs_start [string first "\n  OBS\n" $lef]
if {$obs_start < 0} {
  error "views.tcl: the abstract has no obstructions"
}
set pins [string range $lef 0 $obs_start-1]
set obs [string range $lef $obs_start end]
set cut_layers {}
foreach layer $keepout_layers {
  set whole "(LAYER $layer ;\\s+)RECT\\s+0 0 \[0-9.\]+ \[0-9.\]+ ;"
  set around "\\1RECT  0 0 $die_east $keepout_south ;\n     RECT  0 $keepout_south $keepout_west $die_north ;"
  if {[regsub $whole $obs $around obs]} {
    lappend cut_layers $layer
  } elseif {[regexp "LAYER $layer ;" $obs]} {
    error "views.tcl: the abstract obstructs $layer other than over the whole block"
  }
}
set lef_file [open $views/$name.lef w]
puts -nonewline $lef_file $pins$obs
close $lef_file
puts "views.tcl: keep-out $keepout_west $keepout_south $die_east $die_north left open on $cut_layers"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Row fill takes every Vt flavour, so the physical-only cells are found by
# their LEF class rather than by the cell lists, which name one flavour.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_physical.v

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
# Constraints by mode
# ----------------------------------------------------------------------------

foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $views/${name}_${corner}.spef
}
read_constraints
write_sdc -no_timestamp $views/${name}_func.sdc

set flow_script $::env(FLOW_ROOT)/flow/scripts/views.tcl
set threads [ord::thread_count]
exec env VIEW_MODE=shift openroad -exit -no_init -threads $threads $flow_script \
  >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

foreach corner $view_corners {
  exec env VIEW_CORNER=$corner openroad -exit -no_init -threads $threads $flow_script \
    >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Every view written
# ----------------------------------------------------------------------------

set view_files [list $name.lef $name.v ${name}_physical.v ${name}_func.sdc ${name}_shift.sdc]
foreach corner $view_corners {
  lappend view_files ${name}_${corner}.spef ${name}_${corner}.lib
}
foreach file $view_files {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    error "views.tcl: $file was not written"
  }
}
puts "views.tcl: [llength $view_files] views in $views"
