# ============================================================================
# check_views.tcl    Read-back of the hand-off views
# ============================================================================

# Run from the project root in OpenROAD, with the Makefile's environment:
#   openroad -exit -no_init scripts/check_views.tcl
# CHECK_VIEWS_DIR names another folder of views than $BUILD/views. Each
# view is read in a session of its own, by the tool that integration uses
# for it, and CHECK_VIEWS_STEP selects that session.

set ::SIGNOFF_MODE [expr {[info exists ::env(CHECK_VIEWS_MODE)] ? $::env(CHECK_VIEWS_MODE) : "func"}]
source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set name $::env(DESIGN)
set views [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "$build/views"}]
set results $build/reports/check_[file tail $views]
set step [expr {[info exists ::env(CHECK_VIEWS_STEP)] ? $::env(CHECK_VIEWS_STEP) : "main"}]
set view_corners {SS FF TT}
set modes {func shift}
set physical_types {CORE_SPACER CORE_WELLTAP}

# Slack read back from the views may differ from the database's by this
# much (ps). Both sides read the same cells, wires and constraints, so
# only the rounding of the SPEF and SDC values is left, which is far
# below it.
set tolerance 1.0

# Every finding is one line of the report and of the step's result file.
set findings {}
proc finding {check passed detail} {
  lappend ::findings [list $check [expr {$passed ? "PASS" : "FAIL"}] $detail]
  puts [format "check_views: %-4s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $check $detail]
}

proc save_step {file figures} {
  set out [open $file w]
  puts $out [list set step_findings $::findings]
  puts $out [list set step_figures $figures]
  close $out
}

# Worst setup and hold slack of every corner that the session loads
proc worst_slacks {} {
  set figures {}
  foreach corner $::env(FLOW_CORNERS) {
    dict set figures $corner setup [sta::worst_slack -max -scene $corner]
    dict set figures $corner hold [sta::worst_slack -min -scene $corner]
  }
  return $figures
}

proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "check_views: no count in report_parasitic_annotation:\n$report"
  }
  return $count
}

proc read_corner_libraries {} {
  global liberty vts macro_libs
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
}

# ============================================================================
# Netlist, parasitics and constraints in sta
# ============================================================================

if {$step eq "netlist"} {
  suppress_msg 1212
  read_corner_libraries
  read_verilog $views/$name.v
  link_design $name
  read_sdc $views/${name}_$::SIGNOFF_MODE.sdc
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $views/${name}_${corner}.spef
  }

  set figures [worst_slacks]
  dict set figures cells [llength [get_cells *]]
  dict set figures unannotated [unannotated_nets]
  save_step $results/netlist_$::SIGNOFF_MODE.tcl $figures
  exit
}

# ============================================================================
# Database in one mode
# ============================================================================

if {$step eq "database"} {
  load_design final.odb
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $results/database.spef
  }
  read_constraints
  save_step $results/database_$::SIGNOFF_MODE.tcl [worst_slacks]
  exit
}

# ============================================================================
# Netlist with physical cells
# ============================================================================

if {$step eq "physical"} {
  source $results/block.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $views/${name}_physical.v
  link_design $name

  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set differ {}
  foreach master [lsort -unique [concat [dict keys $masters] [dict keys $block_masters]]] {
    set here [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    set there [expr {[dict exists $block_masters $master] ? [dict get $block_masters $master] : 0}]
    if {$here != $there} {
      lappend differ "$master $here against $there"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $masters]]
  finding "physical netlist cells" [expr {![llength $differ]}] \
    [expr {[llength $differ] ? [join [lrange $differ 0 4] ", "] : "$total instances, every master as in the database"}]
  save_step $results/physical.tcl {}
  exit
}

# ============================================================================
# Abstract and timing models in OpenROAD
# ============================================================================

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The first few items of a non-empty list, for a report line
proc listed {label items} {
  if {![llength $items]} {
    return ""
  }
  return ", $label [llength $items]: [join [lrange $items 0 4] { }]"
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$step eq "abstract"} {
  source $results/block.tcl
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $views/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "check_views: the abstract has no macro $name"
  }

  # Outline
  set size [list [$master getWidth] [$master getHeight]]
  finding "abstract outline" [expr {$size eq $block_size && [$master getType] eq "BLOCK"}] \
    "[$master getType] $size, database $block_size"

  # Pins against the block's ports
  set pins {}
  set keepout_pins {}
  set empty_pins {}
  set moved_pins {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    dict set pins $pin [list [string tolower [$mterm getIoType]] [$mterm getSigType]]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[[$box getTechLayer] getName] in $block_keepout_layers && [overlaps [box_list $box] $block_keepout]} {
          lappend keepout_pins $pin
        }
      }
    }
    if {!$shapes} {
      lappend empty_pins $pin
    } elseif {[dict exists $block_pin_boxes $pin] && [box_list [$mterm getBBox]] ne [dict get $block_pin_boxes $pin]} {
      lappend moved_pins $pin
    }
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {port facts} $block_ports {
    if {![dict exists $pins $port]} {
      lappend missing $port
    } elseif {[dict get $pins $port] ne $facts} {
      lappend turned "$port [dict get $pins $port]"
    }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $block_ports $pin]} {
      lappend extra $pin
    }
  }
  finding "abstract pins" [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "[dict size $pins] pins for [dict size $block_ports] ports[listed missing $missing][listed extra $extra][listed {other direction or use} $turned]"
  finding "abstract pin shapes" [expr {![llength $empty_pins] && ![llength $keepout_pins] && ![llength $moved_pins]}] \
    "[dict size $pins] pins[listed {without shapes} $empty_pins][listed {inside the keep-out} $keepout_pins][listed {away from the database pin} $moved_pins]"

  # Obstructions by layer
  set die_area [expr {double([lindex $block_size 0]) * [lindex $block_size 1]}]
  lassign $block_keepout x0 y0 x1 y1
  set keepout_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set areas {}
  set keepout_covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}]
    dict set areas $layer [expr {$area + double([$box getDX]) * [$box getDY]}]
    if {[overlaps [box_list $box] $block_keepout]} {
      lappend keepout_covered $layer
    }
  }
  foreach layer $block_routing_layers {
    set expected [expr {$layer in $block_keepout_layers ? $die_area - $keepout_area : $die_area}]
    set area [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0}]
    set open [lsearch -exact $keepout_covered $layer]
    finding "abstract obstruction $layer" [expr {abs($area - $expected) < 1 && ($layer ni $block_keepout_layers || $open < 0)}] \
      [format "%.1f of %.1f um2 expected, keep-out %s" [expr {$area / 1e6}] [expr {$expected / 1e6}] \
        [expr {$open < 0 ? "open" : "covered"}]]
  }

  # Timing models
  foreach corner $view_corners {
    read_liberty $views/${name}_${corner}.lib
    set cell [get_lib_cells ${name}_${corner}/$name]

    set model_ports {}
    set clock_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        dict set model_ports [$bit name] [get_property $bit direction]
        if {[get_property $bit is_register_clock]} {
          lappend clock_ports [$bit name]
        }
      }
    }
    $iterator finish

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      switch -- $role {
        setup - recovery { set kind setup }
        hold - removal { set kind hold }
        "Reg Clk to Q" { set kind output }
        "min clock tree path" - "max clock tree path" { set kind tree }
        default { set kind $role }
      }
      dict lappend arcs [[$arc_set to] name] $kind
    }

    # Supplies stand in the model as plain inputs, and carry no arc.
    set wrong {}
    dict for {port facts} $block_ports {
      lassign $facts direction use
      set kinds [expr {[dict exists $arcs $port] ? [lsort -unique [dict get $arcs $port]] : {}}]
      if {![dict exists $model_ports $port]} {
        lappend wrong "$port missing"
        continue
      }
      if {$use ne "SIGNAL"} {
        set expected {}
      } elseif {$port in $block_clocks} {
        set expected tree
        if {$port ni $clock_ports} {
          lappend wrong "$port not a clock"
        }
      } else {
        lassign [dict get $block_paths $port] setup hold
        set expected {}
        if {$direction eq "input" && $hold} { lappend expected hold }
        if {$direction eq "output" && $setup} { lappend expected output }
        if {$direction eq "input" && $setup} { lappend expected setup }
        if {$use eq "SIGNAL" && [dict get $model_ports $port] ne $direction} {
          lappend wrong "$port [dict get $model_ports $port]"
        }
      }
      if {$kinds ne [lsort $expected]} {
        lappend wrong "$port arcs {$kinds} against {$expected}"
      }
    }
    foreach port [dict keys $model_ports] {
      if {![dict exists $block_ports $port]} {
        lappend wrong "$port extra"
      }
    }
    set counts {}
    dict for {port kinds} $arcs {
      foreach kind $kinds {
        dict incr counts $kind
      }
    }
    finding "model $corner pins and arcs" [expr {![llength $wrong]}] \
      "[dict size $model_ports] pins, arcs $counts[listed wrong $wrong]"
  }
  save_step $results/abstract.tcl {}
  exit
}

# ============================================================================
# Main session on the database
# ============================================================================

file delete -force $results
file mkdir $results

# ----------------------------------------------------------------------------
# Every view present
# ----------------------------------------------------------------------------

set view_files [list $name.lef $name.v ${name}_physical.v]
foreach mode $modes {
  lappend view_files ${name}_$mode.sdc
}
foreach corner $view_corners {
  lappend view_files ${name}_${corner}.spef ${name}_${corner}.lib
}
set absent {}
foreach file $view_files {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    lappend absent $file
  }
}
finding "views present" [expr {![llength $absent]}] \
  "[expr {[llength $view_files] - [llength $absent]}] of [llength $view_files] in $views[listed absent $absent]"

# ----------------------------------------------------------------------------
# Block facts from the database
# ----------------------------------------------------------------------------

load_design final.odb
set block [ord::get_db_block]

set block_ports {}
set block_pin_boxes {}
foreach bterm [$block getBTerms] {
  dict set block_ports [$bterm getName] [list [string tolower [$bterm getIoType]] [$bterm getSigType]]
  dict set block_pin_boxes [$bterm getName] [box_list [$bterm getBBox]]
}

set block_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend block_clocks [get_full_name $source]
  }
}

set block_masters {}
set logical_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr block_masters [$master getName]
  if {[$master getType] ni $physical_types} {
    incr logical_cells
  }
}

set die [$block getDieArea]
set block_size [list [$die dx] [$die dy]]
set block_keepout {}
set block_keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set block_keepout [box_list $box]
  lappend block_keepout_layers [[$box getTechLayer] getName]
}

# Routing layers up to the top power layer must all be obstructed
set block_routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend block_routing_layers [$layer getName]
    if {[$layer getName] eq [lindex $::env(TECH_POWER_LAYERS) end]} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Database timing in func mode
# ----------------------------------------------------------------------------

# Parasitics are extracted afresh, and the constraints are read again after
# them, as the stage reports do.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/database.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $results/database.spef
}
read_constraints
set database(func) [worst_slacks]
set database_unannotated [unannotated_nets]

# A port is timed for setup or hold where a constrained path passes it,
# and its model must then carry the matching arc.
set block_paths {}
foreach port [dict keys $block_ports] {
  if {[lindex [dict get $block_ports $port] 1] ne "SIGNAL" || $port in $block_clocks} {
    continue
  }
  set pin [get_ports $port]
  set setup [expr {[get_property $pin slack_max] < 1e20}]
  set hold [expr {[get_property $pin slack_min] < 1e20}]
  dict set block_paths $port [list $setup $hold]
}

set facts [open $results/block.tcl w]
foreach variable {block_ports block_pin_boxes block_clocks block_masters block_size block_keepout block_keepout_layers block_routing_layers block_paths} {
  puts $facts [list set $variable [set $variable]]
}
close $facts

# ----------------------------------------------------------------------------
# Sessions of the views
# ----------------------------------------------------------------------------

# A session that stops is a failed read. Its last line goes into the report.
set threads [ord::thread_count]
set script $::env(FLOW_ROOT)/scripts/check_views.tcl
proc run_step {label result command} {
  file delete $result
  set log $::results/[string map {" " _} $label].log
  if {[catch {exec env {*}$command > $log 2>@1} error] || ![file exists $result]} {
    finding "$label read" 0 "session stopped: [string trim [exec tail -n 1 $log]]"
    return 0
  }
  source $result
  set ::step_figures $step_figures
  foreach item $step_findings {
    lappend ::findings $item
    puts [format "check_views: %-4s %-30s %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
  }
  return 1
}

set stepped(shift) [run_step "database shift" $results/database_shift.tcl \
  [list CHECK_VIEWS_STEP=database CHECK_VIEWS_MODE=shift openroad -exit -no_init -threads $threads $script]]
if {$stepped(shift)} {
  set database(shift) $step_figures
}

foreach mode $modes {
  set stepped($mode) [run_step "netlist $mode" $results/netlist_$mode.tcl \
    [list CHECK_VIEWS_STEP=netlist CHECK_VIEWS_MODE=$mode CHECK_VIEWS_DIR=$views sta -no_init -exit -threads $threads $script]]
  if {$stepped($mode)} {
    set netlist($mode) $step_figures
  }
}

run_step "abstract and models" $results/abstract.tcl \
  [list CHECK_VIEWS_STEP=abstract CHECK_VIEWS_DIR=$views openroad -exit -no_init -threads $threads $script]
run_step "physical netlist" $results/physical.tcl \
  [list CHECK_VIEWS_STEP=physical CHECK_VIEWS_DIR=$views openroad -exit -no_init -threads $threads $script]

# ----------------------------------------------------------------------------
# Netlist timing against the database
# ----------------------------------------------------------------------------

set rows {}
foreach mode $modes {
  if {![info exists netlist($mode)] || ![info exists database($mode)]} {
    continue
  }
  set figures $netlist($mode)
  finding "netlist $mode cells" [expr {[dict get $figures cells] == $logical_cells}] \
    "[dict get $figures cells] instances, database $logical_cells without physical cells"
  finding "netlist $mode parasitics" [expr {[dict get $figures unannotated] <= $database_unannotated}] \
    "[dict get $figures unannotated] unannotated drivers, database $database_unannotated"
  foreach corner $::env(FLOW_CORNERS) {
    foreach check {setup hold} {
      set here [dict get $figures $corner $check]
      set there [dict get $database($mode) $corner $check]
      set difference [expr {$here - $there}]
      lappend rows [format "%-6s %-3s %-6s %10.3f %10.3f %8.3f" $mode $corner $check $there $here $difference]
      finding "slack $mode $corner $check" [expr {abs($difference) <= $tolerance}] \
        [format "views %.3f ps, database %.3f ps, difference %.3f ps, tolerance %.1f ps" $here $there $difference $tolerance]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed [llength [lsearch -all -index 1 $findings FAIL]]
set report [open $results.txt w]
puts $report "============================================================================"
puts $report "Views in $views against [file normalize $build/final.odb]"
puts $report "============================================================================"
foreach item $findings {
  puts $report [format "%-4s %-30s %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
puts $report ""
puts $report [format "%-6s %-3s %-6s %10s %10s %8s" mode corner check database views difference]
foreach row $rows {
  puts $report $row
}
puts $report ""
puts $report "tolerance $tolerance ps, [llength $findings] checks, $failed failed"
close $report

if {$failed || ![llength $rows]} {
  puts "check_views: FAIL, $failed of [llength $findings] checks ($results.txt)"
  exit 1
}
puts "check_views: PASS, [llength $findings] checks ($results.txt)"
