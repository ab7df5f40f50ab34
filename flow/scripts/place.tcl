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
#
# Wires are cut at PLACE_MAX_WIRE um. Without a limit the root net of a
# group's broadcast ran 97 um from its driver at one end of the group, and
# its far buffer read 50 ps of wire and a 152 ps edge (place5841 of run
# r12W), which no driver size mends.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design -max_wire_length $::env(PLACE_MAX_WIRE)
detailed_placement

# Repair aims 5 ps past the stage margin, as at the later stages, since
# legalization moves the slack by a few ps after it.
set setup_target [expr {$::env(PLACE_SETUP_MARGIN) + 5}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_target
detailed_placement

# ----------------------------------------------------------------------------
# Worst paths straightened
# ----------------------------------------------------------------------------

# A cone that feeds units in two bands is spread between them, and its
# worst path can cross the die several times. The comparator ahead of the
# sequencer's overrun flag went south, north, south and north again, 90 um
# each way, and took 31 ps more once routed than global route estimated
# (run b3). Each logic cell of the paths under the margin is moved, in
# passes, to the midpoint of the cells before and after it on the path,
# and repair then runs on the legal places. This took the placement slack
# from +64.1 to +73.3 ps (run p2).
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    set cell [expr {$iterm eq "NULL" ? "" : [[$iterm getInst] getName]}]
    if {$cell ne "" && [lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

estimate_parasitics -placement
set straight_paths {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max [expr {$setup_target + 5}]] {
  if {![regexp {/(SE|SI)$} [get_full_name [get_property $path_end endpoint]]]} {
    lappend straight_paths [path_cells $path_end]
  }
}
set block [ord::get_db_block]
set centers [dict create]
foreach cells $straight_paths {
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $centers $name]} {
      dict set centers $name [cell_center $inst]
    }
  }
}
set movable [dict create]
dict for {name center} $centers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set movable $name 1
  }
}
foreach pass {1 2 3 4} {
  foreach cells $straight_paths {
    for {set index 1} {$index < [llength $cells] - 1} {incr index} {
      set name [lindex $cells $index]
      if {![dict exists $movable $name]} {
        continue
      }
      lassign [dict get $centers [lindex $cells [expr {$index - 1}]]] x0 y0
      lassign [dict get $centers [lindex $cells [expr {$index + 1}]]] x1 y1
      dict set centers $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
}
foreach name [dict keys $movable] {
  set inst [$block findInst $name]
  lassign [dict get $centers $name] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
}
puts "place.tcl: [dict size $movable] cells of [llength $straight_paths] paths straightened"
detailed_placement

# Legalization after the first repair cost the worst path 12 ps (run
# f5-place), so repair runs once more on the legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_target
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
write_db $::env(BUILD)/4_place.odb
