# ============================================================================
# cell_classes.tcl    Placed cells and area by class
# ============================================================================

# Sourced at the end of a stage with its database loaded, or run alone:
#   BUILD=build/flow CHECKPOINT=final.odb openroad -exit -no_init cell_classes.tcl
# with the settings that the Makefile exports from flow/config.mk.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
  load_design $::env(CHECKPOINT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $build/reports/cell_classes.rpt $build/reports/cell_classes.tsv

# ----------------------------------------------------------------------------
# Class rules
# ----------------------------------------------------------------------------

# The first rule that matches decides. Masters decide for physical cells,
# macros, registers, clock gates and ties, names for the cells that the
# flow adds. Hold buffers are also known by master, because every RVT
# buffer is barred outside hold repair. A hold buffer that repair later
# resized to another master keeps its name, so both rules are needed.
# Cells that the synthesized netlist names _NNNNN_ are logic, which takes
# in resized cells and the RTL's buffers on scan_out.
set class_labels {
  spare          "spare cells"
  register       "registers"
  clock_gate     "clock gates"
  clock_tree     "clock-tree buffers"
  hold_buffer    "hold buffers"
  repair_buffer  "repair buffers"
  logic          "logic"
  tie            "ties"
  unclassified   "unclassified"
  macro          "macros"
  tap            "tap cells"
  fill           "fill and decap"
}
set placed_classes {spare register clock_gate clock_tree hold_buffer repair_buffer logic tie unclassified}
set other_classes {macro tap fill}

set tree_names {^(clkbuf_|clock_split_|clock_port_|clock_skew_|macro_tap_|ring_chain_)}
set hold_names {^hold[0-9]+$}
set repair_names {^(wire|fanout|load_slew|max_length|place|rebuffer|clone|input|output|scan_input)[0-9]+$}
set logic_names {_[0-9]+_$}

proc cell_class {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[string match TAPCELL* $cell]} { return tap }
  if {[regexp {^(FILLER|DECAP)} $cell]} { return fill }
  if {[$master isBlock]} { return macro }
  if {[string match spare_* $name]} { return spare }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { return register }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[regexp $::tree_names $name]} { return clock_tree }
  if {[regexp $::hold_names $name] || $cell in $::hold_buffers} { return hold_buffer }
  if {[regexp $::repair_names $name]} { return repair_buffer }
  if {[string match TIE* $cell]} { return tie }
  if {[regexp $::logic_names $name]} { return logic }
  return unclassified
}

# ----------------------------------------------------------------------------
# Classes of every instance
# ----------------------------------------------------------------------------

foreach class [dict keys $class_labels] {
  dict set class_cells $class 0
  dict set class_area $class 0.0
}
set unclassified_names {}
set tree_masters {}
set hold_masters {}
set hold_into_scan 0
set hold_into_scan_only 0

set table [open $build/reports/cell_classes.tsv w]
puts $table "instance\tmaster\tclass"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $inst]
  puts $table "[$inst getName]\t[$master getName]\t$class"
  dict incr class_cells $class
  dict set class_area $class [expr {[dict get $class_area $class] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]

  switch $class {
    unclassified {
      lappend unclassified_names "[$inst getName] ([$master getName])"
    }
    clock_tree {
      dict incr tree_masters [$master getName]
    }
    hold_buffer {
      dict incr hold_masters [$master getName]
      set scan_loads 0
      set other_loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          if {[[$load getMTerm] getName] eq "SI" && [cell_class [$load getInst]] eq "register"} {
            incr scan_loads
          } else {
            incr other_loads
          }
        }
      }
      if {$scan_loads > 0} {
        incr hold_into_scan
        if {$other_loads == 0} {
          incr hold_into_scan_only
        }
      }
    }
  }
}
close $table

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build/reports/cell_classes.rpt w]
puts $report "Cells of [$block getName] by class, area in um2"
puts $report ""
puts $report [format "%-28s %8s %12s" class cells area]
set placed_cells 0
set placed_area 0.0
foreach class $placed_classes {
  set cells [dict get $class_cells $class]
  set area [dict get $class_area $class]
  puts $report [format "%-28s %8d %12.2f" [dict get $class_labels $class] $cells $area]
  incr placed_cells $cells
  set placed_area [expr {$placed_area + $area}]
}
puts $report [format "%-28s %8d %12.2f" "placed cells" $placed_cells $placed_area]
puts $report ""

# Sign-off's placed cells and cell area leave out the same three classes.
puts $report "Not counted as placed cells"
foreach class $other_classes {
  puts $report [format "%-28s %8d %12.2f" [dict get $class_labels $class] [dict get $class_cells $class] [dict get $class_area $class]]
}
puts $report ""

puts $report [format "%-28s %8d" "hold buffers" [dict get $class_cells hold_buffer]]
puts $report [format "%-28s %8d" "hold buffers driving SI" $hold_into_scan]
puts $report [format "%-28s %8d" "hold buffers driving SI only" $hold_into_scan_only]
puts $report ""

puts $report "Hold buffers by master"
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  puts $report [format "%-28s %8d" $cell $count]
}
puts $report ""

puts $report "Clock-tree buffers by master"
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $tree_masters] {
  puts $report [format "%-28s %8d" $cell $count]
}

if {[llength $unclassified_names] > 0} {
  puts $report ""
  puts $report "Unclassified instances"
  foreach name $unclassified_names {
    puts $report "  $name"
  }
}
close $report

puts "cell_classes.tcl: $placed_cells placed cells, [dict get $class_cells hold_buffer] hold buffers, [llength $unclassified_names] unclassified"
if {[llength $unclassified_names] > 0} {
  puts "cell_classes.tcl: warning: [llength $unclassified_names] instances fit no class, listed in $build/reports/cell_classes.rpt"
}
