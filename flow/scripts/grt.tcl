# ============================================================================
# grt.tcl    Global route and repair on its parasitics
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 5_cts.odb

set report_file $build/reports/grt.rpt
file delete $report_file

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7 come from the technology
# set-up. M2 and M3 carry the pin access under the dense lane rows.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance are repaired with margin, since a net that met the
# Liberty limit of 320 ps on these estimates reached 339 ps at FF once
# extracted (make signoff build of commit 34845ad).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10

# ----------------------------------------------------------------------------
# Drivers of slow nets and of the macro inputs
# ----------------------------------------------------------------------------

# A net with a slow edge turns any error of its capacitance estimate into
# delay. Release 1.1 held every net to 120 ps through repair_design, whose
# 2,050 buffers cost 301 um2 (correlation record, Section 7). Here the
# drivers of slow nets are upsized instead and no buffer is added: every
# signal net is held to 96 ps (120 ps less the 20% slew margin), and the
# nets of the last macro_cone_depth stages ahead of each macro input, whose
# routed capacitance read up to 35% above the estimate, to 50 ps. With the
# macro stages alone, 3 of 500 endpoints of the correlation were beyond
# 30 ps, on INVx1 and AND3x1 cells that drove 14 and 10 fF at 130 to 177 ps
# into the entry_bits registers (run r12R).
set macro_cone_depth 3
set macro_slew_limit 50.0
set slow_slew_limit 96.0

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

# Drive strengths of one function and flavour, by area
proc stronger_master {master} {
  if {![regexp {^(.+?)x(p?[0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive fast flavour]} {
    return ""
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  set best_area 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(p?\[0-9\]+)f?_${flavour}\$" $name] || $name in $::dont_use} {
        continue
      }
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
        set best $candidate
        set best_area $candidate_area
      }
    }
  }
  return $best
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc macro_cone {} {
  set block [ord::get_db_block]
  set cone {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $frontier} {
        lappend frontier $net
      }
    }
  }
  for {set level 0} {$level < $::macro_cone_depth && [llength $frontier] > 0} {incr level} {
    lappend cone {*}$frontier
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [sequential [$driver getInst]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL" && $input ni $cone && $input ni $next} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Each pass after the first looks only at the nets that were over and at
# the inputs of the cells it upsized, whose load grew.
proc size_drivers {nets limit label} {
  set resized 0
  set candidates $nets
  foreach pass {1 2 3 4 5 6} {
    set next [dict create]
    foreach net $candidates {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [sequential [$driver getInst]] || [[[$driver getInst] getMaster] getName] in $::hold_buffers
          || [worst_load_slew $net] <= $limit} {
        continue
      }
      set inst [$driver getInst]
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        continue
      }
      replace_cell [$inst getName] [$master getName]
      incr resized
      dict set next $net 1
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
          dict set next $input 1
        }
      }
    }
    if {[dict size $next] == 0} {
      break
    }
    set candidates [dict keys $next]
  }
  set over [llength [lmap net $nets {expr {[worst_load_slew $net] > $limit ? $net : [continue]}}]]
  puts "grt.tcl: $label, [llength $nets] nets, $resized drivers upsized, $over left over [format %.0f $limit] ps"
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Drivers of long nets
# ----------------------------------------------------------------------------

# The global-route estimate of a long net can miss a good part of the
# capacitance that it has once routed, and a weak driver turns that into
# delay and slew. The fit of flow/rc_fit.tcl gives M2 58% of the kit's
# capacitance, because the global route counts the pin access of every
# net as M2 wire, so a net that the global route runs along M2 is
# estimated low. Two such nets set the misses of run r15c and of the
# trial of this rule on the fitted values (run r16a):
#
# - an AND3x1 in lane 30 of group 0 drove 43 um to an OR2x4, 6.6 fF of
#   wire estimated and 8.6 fF extracted, at 93 ps of slew, under the 96 ps
#   bound of the slow nets. Routed, it read 119 ps, and entry_bits[30] and
#   [31] lost 36.5 and 37.0 ps against the estimate (r15c). In r16a its
#   neighbour, an AND5x1 with 29 um of M2 in its route, went from 4.9 fF
#   estimated to 9.4 fF and took entry_bits[31] 37.1 ps below its estimate.
# - the QN pin of an SDFHx1 in group 3 drove 53 um of M3 to an INVx1, 9.4 fF
#   estimated and 12.1 fF routed, which took the detailed-route stage to
#   +11.5 ps against its 15 ps margin (r16a).
#
# The drivers of such nets are therefore sized for their load on the
# kit's layer values, which lie closer to the routed capacitance of long
# wires. The layer values cannot be changed within the session, since
# repair_timing then stops (EST-0104), so the kit's wire capacitance of a
# net is taken from its global-route length on each layer, and the slew at
# the driver's pin is scaled from the fitted estimate by the ratio of the
# net's whole load on the kit's values to its load on the fit. The slew of
# a cell grows less than in proportion to its load, so the scaled slew
# errs high. Each signal net whose driver, flip-flops included, has less
# than GRT_LONG_NET_SLACK ps of setup slack, and that has GRT_LONG_NET_CAP
# fF of wire or more on the kit's values, has its driver upsized until the
# scaled slew at the driver's pin is GRT_LONG_NET_SLEW ps or less. The
# pin's slew follows the driver's strength, while the slew at the far load
# of a long net with a strong driver follows its wire, which no driver
# size mends. The slack bound covers the 500 worst endpoints of the RC
# correlation, which reach 92 ps routed (r16a), and the 37 ps lost on
# those nets. Area recovery keeps these drivers.
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# Worst slew at the driver's pin over the edges and corners
proc driver_slew {net} {
  set pin [driver_pin $net]
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The kit's capacitance of each routing layer in fF/um, by layer number
set kit_layer_c [dict create]
set rc_file [open $build/tech/rc.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)} $line -> name c]} {
    dict set kit_layer_c [[[ord::get_db_tech] findLayer $name] getNumber] $c
  }
}
close $rc_file
if {[dict size $kit_layer_c] == 0} {
  error "grt.tcl: no layer capacitance read from $build/tech/rc.tcl"
}

# Wire capacitance in fF of a net's global route on the kit's values
proc kit_wire_cap {net} {
  set lengths [grt::route_layer_lengths $net]
  set cap 0.0
  for {set index 0} {$index < [llength $lengths]} {incr index} {
    if {[dict exists $::kit_layer_c $index]} {
      set cap [expr {$cap + [ord::dbu_to_microns [lindex $lengths $index]] * [dict get $::kit_layer_c $index]}]
    }
  }
  return $cap
}

# Drive strength of a cell from its name (x1, xp5, x4f and so on), or 0
proc drive_of {master} {
  if {![regexp {x(p?)([0-9]+)f?_ASAP7} [$master getName] -> fraction digits]} {
    return 0.0
  }
  return [expr {$fraction eq "p" ? "0.$digits" : double($digits)}]
}

# The cell of the same function in the repair flavour (TECH_VT_REPAIR),
# the smallest whose drive is at least factor times that of the given
# cell, or the strongest there is. The repair flavour drives harder than
# the others at the same size, which the drive ratio leaves out, so the
# choice errs strong.
proc long_net_master {master factor} {
  if {![regexp {^(.+?)x(p?[0-9]+)(f?)_ASAP7_75t_[A-Z]+$} [$master getName] -> function]} {
    return ""
  }
  set flavour [dict get {LVT L RVT R SLVT SL} $::env(TECH_VT_REPAIR)]
  set drive [drive_of $master]
  set best ""
  set strongest ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(p?\[0-9\]+)f?_ASAP7_75t_${flavour}\$" $name] || $name in $::dont_use} {
        continue
      }
      set candidate_drive [drive_of $candidate]
      if {$candidate_drive < $drive} {
        continue
      }
      set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$strongest eq "" || $candidate_drive > [drive_of $strongest]} {
        set strongest $candidate
      }
      if {$candidate_drive >= $factor * $drive && ($best eq "" || $area < [expr {[$best getWidth] * [$best getHeight]}])} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    set best $strongest
  }
  if {$best ne "" && [$best getName] eq [$master getName]} {
    return ""
  }
  return $best
}

# Sizes the driver of each long net over the slew limit once, for the
# ratio of its scaled slew to the limit, and returns the long nets. A
# resized cell drops the estimate of the nets on its pins, which then read
# their slew without wire (18.9 ps at place10892/Y where the estimate gives
# 65.8 ps, run r16a), and a second round of incremental route and estimate
# before the next repair stops that repair (EST-0104). So every net is
# measured first, on an estimate that the repair before kept whole, and
# each driver is sized once. Unlike size_drivers, it looks only at the long
# nets, since the inputs of an upsized driver are held by the slow-net
# bound.
proc size_long_drivers {label} {
  set candidates 0
  set nets {}
  set ratio [dict create]
  foreach net [signal_nets] {
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [driver_pin $net] slack_max]
    if {![string is double -strict $slack] || $slack >= $::env(GRT_LONG_NET_SLACK)} {
      continue
    }
    incr candidates
    set kit_wire [kit_wire_cap $net]
    if {$kit_wire < $::env(GRT_LONG_NET_CAP)} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    set fit_wire [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]
    set fit_load [expr {[sta::Net_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]
    lappend nets $net
    dict set ratio $net [expr {($fit_load + $kit_wire - $fit_wire) / max($fit_load, 1e-3)}]
  }
  set limit $::env(GRT_LONG_NET_SLEW)
  set over {}
  foreach net $nets {
    set inst [[$net getFirstOutput] getInst]
    set slew [expr {[driver_slew $net] * [dict get $ratio $net]}]
    if {[[$inst getMaster] getName] ni $::hold_buffers && $slew > $limit} {
      lappend over [list $inst [expr {$slew / $limit}]]
    }
  }
  set resized 0
  foreach entry $over {
    lassign $entry inst factor
    set master [long_net_master [$inst getMaster] $factor]
    if {$master ne ""} {
      replace_cell [$inst getName] [$master getName]
      incr resized
    }
  }
  puts "grt.tcl: $label, [llength $nets] nets of $candidates under $::env(GRT_LONG_NET_SLACK) ps,\
 [llength $over] over [format %.0f $limit] ps on the kit's values, $resized drivers resized"
  return $nets
}

set long_nets [size_long_drivers "long nets before repair"]
size_drivers [signal_nets] $slow_slew_limit "slow nets before repair"
size_drivers [macro_cone] $macro_slew_limit "macro inputs before repair"

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# Repair aims 5 ps past the stage margin, since legalization, the
# incremental route and the reference pin of each mode move the slack by a
# few ps after it.
set setup_target [expr {$::env(GRT_SETUP_MARGIN) + 5}]
repair_timing -setup -setup_margin $setup_target

# Setup repair sizes down cells beside its paths, some of them sized above.
# They are sized up again and legalized ahead of a second setup repair and
# of hold repair. Legalized only at the end of the stage, the 600 larger
# cells took setup from +40 to +31.9 ps and hold at SS to -5.7 ps (runs
# r12U and r12W, stopped at global route).
set long_nets [size_long_drivers "long nets after setup repair"]
size_drivers [signal_nets] $slow_slew_limit "slow nets after setup repair"
size_drivers [macro_cone] $macro_slew_limit "macro inputs after setup repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_target

# ----------------------------------------------------------------------------
# Area recovery
# ----------------------------------------------------------------------------

# The repairs at 833 ps placed about twice the buffers of release 1.2, and
# each cell keeps the size that a repair gave it when a later repair takes
# its path far past the margins. Cells with GRT_RECOVERY_SLACK ps of setup
# or more are sized down (area_recovery.tcl), except the drivers of the
# macro inputs and of the long nets, whose slew limits are tighter. The
# incremental route at the end of the stage follows the new pins.
source $flow_root/flow/scripts/area_recovery.tcl
recover_area $::env(GRT_RECOVERY_SLACK) $slow_slew_limit [concat [macro_cone] $long_nets]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Hold at the data input ports
# ----------------------------------------------------------------------------

# An input delay counts from a register's clock pin, and the timer gives
# no reconvergence credit between that clock path and the capture
# register's, so each input path carries the derate of two whole clock
# paths, about 18 ps at FF. Hold repair puts its cells at the register,
# where the port's setup budget leaves no room: stage_valid missed hold by
# 0.1 ps into the sample registers, whose setup from stage_position had
# 25 ps (run b3). Where a port misses the hold margin, the loads of its
# first cell that lead to the failing registers get one RVT buffer of
# their own, if the setup through them can pay the 15 ps of the cell at SS.
# The buffer stands at its loads. Placed at the port buffer, such a BUFx2
# drove the 75 um stage wire itself and set the worst sign-off path of
# release 1.3 (run r13g).
set ::SIGNOFF_MODE func
read_constraints
estimate_parasitics -global_routing
set port_delay_cell BUFx2_ASAP7_75t_R
set port_delay_setup 15.0
set port_holds 0
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*)$} $port]} {
    continue
  }
  set hold 1e9
  set load_pins {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min -scenes FF \
                      -slack_max $::env(GRT_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    set hold [expr {min($hold, [get_property $path_end slack])}]
    set points [get_property $path_end points]
    if {[llength $points] > 3} {
      set pin [get_full_name [get_property [lindex $points 3] pin]]
      if {$pin ni $load_pins} {
        lappend load_pins $pin
      }
    }
  }
  if {[llength $load_pins] == 0} {
    continue
  }
  set setup 1e9
  foreach pin $load_pins {
    set setup_paths [find_timing_paths -through [get_pins $pin] -path_delay max -scenes SS]
    if {[llength $setup_paths]} {
      set setup [expr {min($setup, [get_property [lindex $setup_paths 0] slack])}]
    }
  }
  if {$setup < $setup_target + $port_delay_setup} {
    puts "grt.tcl: $port hold [format %.1f $hold] ps at FF left to hold repair, setup [format %.1f $setup] ps"
    continue
  }
  set driver [[[sta::sta_to_db_pin [sta::find_pin [lindex $load_pins 0]]] getNet] getFirstOutput]
  set sum_x 0
  set sum_y 0
  foreach pin $load_pins {
    lassign [[[sta::sta_to_db_pin [sta::find_pin $pin]] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $load_pins]}]
  set y [expr {$sum_y / [llength $load_pins]}]
  insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins $load_pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_hold_$port_holds -net_name port_hold_${port_holds}_net
  puts "grt.tcl: $port hold [format %.1f $hold] ps at FF, setup [format %.1f $setup] ps at SS,\
 [llength $load_pins] loads of [[$driver getInst] getName] buffered"
  incr port_holds
  estimate_parasitics -global_routing
}
puts "grt.tcl: $port_holds input ports buffered for hold"
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
read_constraints

# Hold is repaired with the func constraints as well, since the port
# budgets of a mode count from its own reference register. Shift is left to
# the flow's own mode, which times the scan paths at the core period,
# because its 10 ns period let hold repair put 216 ps of delay cells on
# stage_position inputs and take func setup to +14.7 ps (run f3-grt-b).
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $setup_target
set ::SIGNOFF_MODE func
read_constraints
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $setup_target
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
read_constraints
set_dont_use $hold_buffers

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build/reports/grt_congestion_repair.rpt

check_placement -verbose

# ----------------------------------------------------------------------------
# Stage report and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $report_file a]
puts $report [format "%-32s %8.1f ps" "setup slack at SS" [sta::worst_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "total negative slack at SS" [sta::total_negative_slack -max -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at SS" [sta::worst_slack -min -scene SS]]
puts $report [format "%-32s %8.1f ps" "hold slack at FF" [sta::worst_slack -min -scene FF]]
close $report
report_design_area

write_db $build/6_grt.odb
write_guides $build/6_grt.guide
