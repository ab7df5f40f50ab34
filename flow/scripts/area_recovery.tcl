# ============================================================================
# area_recovery.tcl    Down-sizing of cells far off the critical paths
# ============================================================================

# Sourced by grt.tcl after setup repair, with global-route parasitics in
# place. Placement and the repairs before it size a cell for the slew and
# the wire that it drives, and keep that size when a later repair takes the
# path's slack far beyond the margins. Each standard cell whose worst setup
# slack (the flow's mode, so shift paths count too) is at least
# AREA_RECOVERY_SLACK ps is given the next smaller cell of its function and
# Vt, for as long as its slack stays at that floor and no load of its net
# sees more than the flow's slow-net slew (slow_slew_limit in grt.tcl).
# Drivers of the nets in the optional list are kept. Cells with no
# constrained path (clock paths among them) are left alone.
# repair_timing -recover_power is not used, as it took setup below its
# -setup_margin (runs/speed.rst). Only the sizes change: a smaller cell
# keeps its origin, so the placement stays legal.

proc recovery_function {master} {
  if {![regexp {^(.+?)x(p?[0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive fast flavour]} {
    return ""
  }
  return [list $function $flavour]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc mterm_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# Smaller cells of the same function, Vt and pins, largest first.
proc smaller_masters {master} {
  set key [recovery_function $master]
  if {$key eq ""} {
    return {}
  }
  if {[dict exists $::recovery_smaller [$master getName]]} {
    return [dict get $::recovery_smaller [$master getName]]
  }
  lassign $key function flavour
  set area [master_area $master]
  set pins [mterm_names $master]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(p?\[0-9\]+)f?_${flavour}\$" $name] || $name in $::dont_use} {
        continue
      }
      set candidate_area [master_area $candidate]
      if {$candidate_area < $area && [mterm_names $candidate] eq $pins} {
        lappend found [list $candidate $candidate_area]
      }
    }
  }
  set ordered [lmap entry [lsort -real -decreasing -index 1 $found] {lindex $entry 0}]
  dict set ::recovery_smaller [$master getName] $ordered
  return $ordered
}

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} {
      # no constrained path: an unconstrained cell or one of a clock path
      return 1e30
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# replace_cell drops the parasitics of the cell's nets: each is estimated
# again from the same source (global route here) before it is timed.
proc resize_cell {inst master} {
  replace_cell [$inst getName] [$master getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc recovery_candidate {inst kept_nets} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch] || [sequential $inst]
      || $name in $::hold_buffers
      || [regexp {^(clkbuf|clock_|macro_tap|ring_chain|port_hold|hold)} [$inst getName]]} {
    return 0
  }
  set nets [output_nets $inst]
  if {[llength $nets] == 0} {
    return 0
  }
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $kept_nets $net]} {
      return 0
    }
  }
  return [expr {[llength [smaller_masters $master]] > 0}]
}

proc recover_area {floor slew_limit {kept {}}} {
  set ::recovery_smaller [dict create]
  set kept_nets [dict create]
  foreach net $kept {
    dict set kept_nets $net 1
  }
  set block [ord::get_db_block]
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[recovery_candidate $inst $kept_nets]} {
      set slack [output_slack $inst]
      if {$slack >= $floor && $slack < 1e29} {
        lappend candidates [list $inst $slack]
      }
    }
  }
  set resized 0
  set saved 0.0
  set changes {}
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    foreach smaller [smaller_masters [$inst getMaster]] {
      set master [$inst getMaster]
      resize_cell $inst $smaller
      set slew_ok 1
      foreach net [output_nets $inst] {
        if {[worst_load_slew $net] > $slew_limit} {
          set slew_ok 0
        }
      }
      set slack [output_slack $inst]
      if {!$slew_ok || $slack < $floor || $slack > 1e29} {
        resize_cell $inst $master
        break
      }
      lappend changes [list $inst $master]
      set saved [expr {$saved + [master_area $master] - [master_area $smaller]}]
      incr resized
    }
  }
  # A size step that left a limit check worse than before is undone,
  # the last steps first.
  set undone 0
  while {[llength $changes] > 0 && ([sta::max_slew_violation_count] > $slew_before
         || [sta::max_capacitance_violation_count] > $cap_before)} {
    lassign [lindex $changes end] inst master
    set changes [lrange $changes 0 end-1]
    set current [$inst getMaster]
    set saved [expr {$saved - [master_area $master] + [master_area $current]}]
    resize_cell $inst $master
    incr undone
  }
  puts "area_recovery.tcl: [llength $candidates] cells at $floor ps or more, $resized size steps\
 ($undone undone), [format %.2f $saved] um2 recovered"
  return $saved
}
