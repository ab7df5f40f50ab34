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

# The global-route estimate of a long net leaves out part of the coupling
# that its routed wire picks up, and a weak driver turns that into delay
# and slew. In run r15c an AND3x1 drove 43 um to an OR2x4, 6.6 fF of wire
# estimated and 8.6 fF extracted, at 93 ps of slew, under the 96 ps bound
# of the slow nets. Routed, it read 119 ps and 9 ps more delay, the OR2x4
# behind it 11 ps more, and the endpoints entry_bits[30] and [31] lost
# 36.5 and 37.0 ps against the estimate, the two misses of the RC
# correlation and the detailed-route margin. Each signal net with
# GRT_LONG_NET_CAP fF of wire or more whose driver has less than
# GRT_RECOVERY_SLACK ps of setup slack, the slack below which area
# recovery leaves cells alone, has its driver upsized until the slew at
# the driver's pin is GRT_LONG_NET_SLEW ps or less. The pin's slew follows
# the driver's strength, while the slew at the far load of a long net with
# a strong driver follows its wire, which no driver size mends.
proc driver_slew {net} {
  set driver [$net getFirstOutput]
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [sta::scenes] max 0 3]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc long_nets {} {
  set nets {}
  foreach net [signal_nets] {
    set driver [$net getFirstOutput]
    if {[sequential [$driver getInst]]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      continue
    }
    set wire [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]
    if {$wire < $::env(GRT_LONG_NET_CAP)} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $::env(GRT_RECOVERY_SLACK)} {
      lappend nets $net
    }
  }
  return $nets
}

# Upsizes the driver of each net over the limit by one size a pass. Unlike
# size_drivers, it looks only at the nets it was given, since the inputs of
# an upsized driver are held by the slow-net bound.
proc size_long_drivers {nets limit label} {
  set resized 0
  foreach pass {1 2 3 4 5 6} {
    set changed 0
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {[[[$driver getInst] getMaster] getName] in $::hold_buffers || [driver_slew $net] <= $limit} {
        continue
      }
      set inst [$driver getInst]
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        continue
      }
      replace_cell [$inst getName] [$master getName]
      incr resized
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  set over [llength [lmap net $nets {expr {[driver_slew $net] > $limit ? $net : [continue]}}]]
  puts "grt.tcl: $label, [llength $nets] nets, $resized upsizings, $over left over [format %.0f $limit] ps"
}

size_drivers [signal_nets] $slow_slew_limit "slow nets before repair"
size_drivers [macro_cone] $macro_slew_limit "macro inputs before repair"
size_long_drivers [long_nets] $::env(GRT_LONG_NET_SLEW) "long nets before repair"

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
size_drivers [signal_nets] $slow_slew_limit "slow nets after setup repair"
size_drivers [macro_cone] $macro_slew_limit "macro inputs after setup repair"
size_long_drivers [long_nets] $::env(GRT_LONG_NET_SLEW) "long nets after setup repair"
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
# macro inputs, whose slew limit is tighter. The incremental route at the
# end of the stage follows the new pins.
source $flow_root/flow/scripts/area_recovery.tcl
recover_area $::env(GRT_RECOVERY_SLACK) $slow_slew_limit [macro_cone]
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
