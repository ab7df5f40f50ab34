# ============================================================================
# place.tcl    Global and detailed placement with timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 3_pdn.odb

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# The stage inputs run north from their port buffers as a bus of 33
# parallel wires. Extracted, one such wire of about 75 um carried 19.1 fF
# against 11.6 fF at its global-route estimate, and the BUFx2 that
# buffer_ports gave it read 128 ps of slew where 77 ps were estimated
# (net75 of run r13c): the largest difference of the RC correlation. Their
# port buffers are made BUFx6f, whose delay depends less on that coupling.
set stage_input_buffer BUFx6f_ASAP7_75t_L
set stage_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match stage_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      replace_cell [[$iterm getInst] getName] $stage_input_buffer
      incr stage_buffers
    }
  }
}
if {$stage_buffers != 33} {
  error "place.tcl: $stage_buffers stage port buffers found, 33 expected"
}
puts "place.tcl: $stage_buffers stage port buffers made $stage_input_buffer"

# ----------------------------------------------------------------------------
# Stage sample registers
# ----------------------------------------------------------------------------

# The 33 registers of the stage sample were drawn to the stage pins on the
# south edge, while the group rows that their adders feed and the
# sequencer that compares them sit in the north band, so the adder paths
# crossed 110 um of the die and set the worst paths at 833 ps (run r13a).
# The input paths have room for that distance, as hold repair padded them
# with up to 130 ps of delay cells (run b3). The registers are held in rows
# at the south edge of the north band, over the abutted pairs of groups 1
# and 2, while the global placer runs.
set block [ord::get_db_block]
set regions [[odb::dbStringProperty_find $block floorplan_regions_um] getValue]
set sample_x [lindex [dict get $regions south_band_2] 0]
set sample_y [lindex [dict get $regions north_band] 1]
set sample_registers [stage_sample_registers]

# Rows above the band's edge, 12 um wide about the centre line and clear
# of the tap cells
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    if {[$box yMax] > [ord::microns_to_dbu $sample_y]} {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc row_blocked {row x0 x1} {
  set box [$row getBBox]
  foreach other $::fixed_boxes {
    lassign $other xmin ymin xmax ymax
    if {$xmin < $x1 && $xmax > $x0 && $ymin < [$box yMax] && $ymax > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set rows {}
foreach row [$block getRows] {
  set row_y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$row_y >= $sample_y + 0.5} {
    lappend rows [list $row_y $row]
  }
}
set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
set placed 0
set span [ord::microns_to_dbu 12.0]
set centre [ord::microns_to_dbu $sample_x]
foreach row $rows {
  if {$placed == [llength $sample_registers]} {
    break
  }
  set site [[$row getSite] getWidth]
  set row_origin [lindex [$row getOrigin] 0]
  set x [expr {$row_origin + (($centre - $span / 2 - $row_origin) / $site) * $site}]
  set row_end [expr {$x + $span}]
  while {$x < $row_end && $placed < [llength $sample_registers]} {
    set inst [lindex $sample_registers $placed]
    set width [[$inst getMaster] getWidth]
    if {[row_blocked $row $x [expr {$x + $width}]]} {
      incr x $site
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr x [expr {$width + $site}]
    incr placed
  }
}
if {$placed != [llength $sample_registers]} {
  error "place.tcl: $placed of [llength $sample_registers] stage sample registers placed"
}
puts "place.tcl: $placed stage sample registers held at [format %.1f $sample_x] um, north of [format %.1f $sample_y] um"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The standard cells fill about a third of the free rows, since the macros
# take most of the 52%. A target of 0.55 keeps each group beside its pair.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
foreach inst $sample_registers {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells and scan chains
# ----------------------------------------------------------------------------

# Spare clusters go where the placed logic is (spares.tcl). Scan chains are
# stitched by location once the flops have their global places, and before
# repair, so that the new scan nets are buffered and legalized with the
# rest. The spare flops are placed first, so that every chain takes its
# share of them.
source $::env(FLOW_ROOT)/flow/scripts/spares.tcl
set spare_sites [spare_sites]
spare_flops $spare_sites
source $::env(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
spare_cells $spare_sites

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
#
# Nets of PLACE_BROADCAST_LOADS loads or more are buffered first, on their
# own, with wires cut at PLACE_BROADCAST_WIRE um. A routed net carries
# about twice the vias of its global route, and its wire delay to the far
# load reads 12 to 21% above the global-route estimate at about the same
# capacitance, on nets of one load and of many alike (make
# correlation-nets). A broadcast puts several long nets in series on one
# path, so their errors add up there: cut at 70 um, the broadcast of a
# dose threshold grew by 34 ps once routed over its six buffers, and its
# endpoint passed the 30 ps bound of the RC correlation (run r16b). Cut
# at 50 um, a quarter as many nets of 8 loads or more read 20 ps of wire
# or more in the estimate (trial t17b). A shorter cut puts more buffers
# in series on the same broadcast, whose total error then does not
# shrink.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
set held_nets {}
set broadcast_nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  if {[$net getSigType] eq "SIGNAL" && $sinks >= $::env(PLACE_BROADCAST_LOADS)} {
    incr broadcast_nets
  } else {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "place.tcl: $broadcast_nets broadcast nets of $::env(PLACE_BROADCAST_LOADS) loads or more, wires cut at $::env(PLACE_BROADCAST_WIRE) um"
repair_design -max_wire_length $::env(PLACE_BROADCAST_WIRE)
foreach net $held_nets {
  $net setDoNotTouch 0
}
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

# Worst paths under the limit, as lists of cell names, with their slack.
# Scan-enable and scan-in paths are left to the tree stage.
proc worst_paths {limit} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $limit] {
    if {![regexp {/(SE|SI)$} [get_full_name [get_property $path_end endpoint]]]} {
      lappend paths [list [get_property $path_end slack] [path_cells $path_end]]
    }
  }
  return $paths
}

proc straighten {paths} {
  set block [ord::get_db_block]
  set centers [dict create]
  foreach path $paths {
    foreach name [lindex $path 1] {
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
    foreach path $paths {
      set cells [lindex $path 1]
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
  return [dict size $movable]
}

# Rounds of straightening and repair go on while the worst path is under
# the target and the last round gained, three at most. Rounds took the
# placement of run r13a from +41.9 to +50.4, +62.2 and +65.7 ps, and a
# fourth fell back to +54.5 ps (run p3).
estimate_parasitics -placement
set paths [worst_paths [expr {$setup_target + 5}]]
set worst [expr {[llength $paths] ? [lindex $paths 0 0] : 1e9}]
foreach round {1 2 3} {
  if {$worst >= $setup_target} {
    break
  }
  set moved [straighten $paths]
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_target
  detailed_placement
  estimate_parasitics -placement
  set paths [worst_paths [expr {$setup_target + 5}]]
  set before $worst
  set worst [expr {[llength $paths] ? [lindex $paths 0 0] : 1e9}]
  puts "place.tcl: round $round straightened $moved cells, [format %.1f $before] to [format %.1f $worst] ps"
  if {$worst < $before + 1.0} {
    break
  }
}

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
