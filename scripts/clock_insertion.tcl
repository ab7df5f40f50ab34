# ============================================================================
# clock_insertion.tcl    Clock insertion delay of the routed block
# ============================================================================

# Run from the project root with the settings of flow/config.mk:
#   BUILD=build/flow FLOW_ROOT=$PWD openroad -exit -no_init scripts/clock_insertion.tcl

set build $::env(BUILD)
set report_file $build/reports/clock_insertion.rpt
set clocks {clk ring_clk}

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

# Each corner is timed in a session that loads it alone, as sign-off does,
# so that no arrival can take its delays from the other corner.
if {![info exists ::env(CLOCK_CORNER)]} {
  file delete $report_file
  set script [file normalize [info script]]
  set rows {}
  foreach corner $::env(FLOW_CORNERS) {
    set output [exec env CLOCK_CORNER=$corner openroad -exit -no_init -threads [ord::thread_count] $script 2>@ stderr]
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^insertion (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock sinks row_corner pins low mean high]} {
        dict set rows $clock $sinks $row_corner [list $pins $low $mean $high]
        incr found
      }
    }
    if {$found == 0} {
      error "clock_insertion.tcl: the $corner session gave no arrivals"
    }
  }

  set lines {}
  lappend lines "Clock arrival at the sinks of each clock, final.odb, mode func, mean of early and late (ps)"
  lappend lines ""
  lappend lines [format "%-10s %-10s %-6s %6s %8s %8s %8s" clock sinks corner pins min mean max]
  foreach clock $clocks {
    foreach sinks {registers macros} {
      if {![dict exists $rows $clock $sinks]} {
        continue
      }
      foreach corner $::env(FLOW_CORNERS) {
        if {![dict exists $rows $clock $sinks $corner]} {
          error "clock_insertion.tcl: no $sinks of $clock at $corner"
        }
        lassign [dict get $rows $clock $sinks $corner] pins low mean high
        lappend lines [format "%-10s %-10s %-6s %6d %8.1f %8.1f %8.1f" $clock $sinks $corner $pins $low $mean $high]
      }
    }
  }
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  exit
}

# ----------------------------------------------------------------------------
# Layout and parasitics of one corner
# ----------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set ::env(FLOW_CORNERS) $corner
set ::SIGNOFF_MODE func
source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design final.odb

# The hand-off SPEF is extracted from final.odb itself.
set spef $build/views/$::env(DESIGN)_$corner.spef
if {![file exists $spef]} {
  error "clock_insertion.tcl: $spef is missing"
}
read_spef -corner $corner $spef
read_constraints

# ----------------------------------------------------------------------------
# Arrival at register and macro clock pins
# ----------------------------------------------------------------------------

# The arrival of a pin is taken halfway between its early and late arrival,
# as sign-off takes it for clock_arrival and the port budgets. The late
# arrival lies about 16% above the early one at both corners, from the OCV
# derates and the minimum and maximum capacitance of the SPEF.

set block [ord::get_db_block]
set macro_masters {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
    incr macro_count
  }
}

set seen {}
set macro_pins 0
foreach clock $clocks {
  set arrivals [dict create registers {} macros {}]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      error "clock_insertion.tcl: $name is clocked by [dict get $seen $name] and $clock"
    }
    dict set seen $name $clock
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set sinks [expr {[dict exists $macro_masters $cell] ? "macros" : "registers"}]
    set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      error "clock_insertion.tcl: $name has no arrival from $clock ($early, $late)"
    }
    dict lappend arrivals $sinks [expr {($early + $late) / 2}]
  }
  if {[llength [dict get $arrivals registers]] == 0} {
    error "clock_insertion.tcl: $clock reaches no register"
  }
  dict for {sinks values} $arrivals {
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "insertion %s %s %s %d %.2f %.2f %.2f" $clock $sinks $corner [llength $values] \
      [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  incr macro_pins [llength [dict get $arrivals macros]]
}

if {$macro_pins != $macro_count} {
  error "clock_insertion.tcl: $macro_pins of $macro_count macro clock pins are clocked"
}
