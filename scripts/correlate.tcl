# ============================================================================
# correlate.tcl    Per-layer RC fit and global-route correlation
# ============================================================================

# Run from the project root with BUILD, FLOW_ROOT and flow/config.mk set:
#   CORRELATE_ACTION=fit   openroad -exit -no_init scripts/correlate.tcl
#   CORRELATE_ACTION=check openroad -exit -no_init scripts/correlate.tcl
# fit writes flow/rc_fit.tcl from the extraction of 7_route.odb and the
# global-route lengths of 6_grt.odb. check compares 6_grt.odb on
# global-route estimates with 7_route.odb on extracted parasitics.
# CORRELATE_RC names a file of set_layer_rc commands that check reads after
# the flow's own set-up, in place of the fit.
#   CORRELATE_ACTION=nets  openroad -exit -no_init scripts/correlate.tcl
# nets compares the wire delay of each signal net, driver pin to its latest
# load pin at SS, between the two sessions of check, and writes
# reports/correlation_nets.rpt. It reports and does not judge.
# CORRELATE_ACTION=nets_report writes the report again from the files of
# those sessions in reports/correlation.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set action [expr {[info exists ::env(CORRELATE_ACTION)] ? $::env(CORRELATE_ACTION) : "check"}]
set work $build/reports/correlation
file mkdir $work

set endpoint_count 500
set slack_bound 30.0
set cap_bound 0.10
set fit_layers {M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Session helpers
# ----------------------------------------------------------------------------

proc run_step {step} {
  exec env CORRELATE_ACTION=$step openroad -exit -no_init -threads [ord::thread_count] \
    $::env(FLOW_ROOT)/scripts/correlate.tcl >@ stdout 2>@ stderr
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc wire_cap {net} {
  set sta_net [sta::find_net [$net getName]]
  return [sta::capacitance_sta_ui [$sta_net wire_capacitance [sta::find_scene SS] max]]
}

proc load_routed {} {
  set ::SIGNOFF_MODE func
  load_design 7_route.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::work/route.spef
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::work/route.spef
  }
  read_constraints
}

# Worst setup endpoints at SS with their slack, and the total wire
# capacitance of the signal and clock nets.
proc write_timing {file} {
  set out [open $file w]
  set total 0.0
  foreach net [signal_nets] {
    set total [expr {$total + [wire_cap $net]}]
  }
  puts $out "total_wire_cap $total"
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -sort_by_slack \
      -group_path_count $::endpoint_count -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  set ranked [lsort -real -index 1 [lmap {pin slack} $ends {list $pin $slack}]]
  foreach entry [lrange $ranked 0 [expr {$::endpoint_count - 1}]] {
    puts $out [join $entry]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Fit: per-layer C and R of the routed nets
# ----------------------------------------------------------------------------

# Least squares over every routed net: wire capacitance against the length
# on each layer, and wire resistance less its vias against the same lengths.
# Each net is weighted by its length, because the global route counts the
# pin access of short nets as M2 wire and long nets set the critical paths.
# Clock nets are left out, since their trunks keep double spacing.
# A layer with under 1% of the wire keeps the kit's value.
proc solve {matrix vector size} {
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

# Per-layer lengths and via counts of each net, by layer number, from the
# global route of 6_grt.odb
if {$action eq "lengths"} {
  set ::SIGNOFF_MODE func
  load_design 6_grt.odb

  # The router reads its guides from the database on this first call, and
  # route_layer_lengths crashes without it.
  if {![grt::have_routes]} {
    error "correlate.tcl: 6_grt.odb holds no global route"
  }
  set out [open $work/grt_lengths.txt w]
  foreach net [signal_nets] {
    puts $out "[list [$net getName]] [grt::route_layer_lengths $net]"
  }
  close $out
  exit
}

if {$action eq "fit"} {
  run_step lengths
  load_routed
  set tech [ord::get_db_tech]

  # Kit values as the technology set-up gives them
  foreach layer [$tech getLayers] {
    set number([$layer getNumber]) [$layer getName]
  }
  set file [open $build/tech/rc.tcl]
  set rc_lines [split [read $file] \n]
  close $file
  foreach line $rc_lines {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> name r c]} {
      set kit_r($name) $r
      set kit_c($name) $c
    }
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> name r]} {
      set via_r($name) $r
    }
  }

  set file [open $work/grt_lengths.txt]
  while {[gets $file line] >= 0} {
    set global_counts([lindex $line 0]) [lrange $line 1 end]
  }
  close $file

  # The estimate applies the layer values to the global-route lengths, so
  # each net's extracted C and R is fitted against those. The routed
  # lengths are summed only for the record.
  set samples {}
  foreach name $fit_layers {
    set layer_total($name) 0.0
    set routed_total($name) 0.0
  }
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![info exists global_counts([$net getName])] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set routed_counts [drt::route_layer_lengths $wire]
    set counts $global_counts([$net getName])
    set lengths {}
    set vias {}
    for {set index 0} {$index < [llength $counts]} {incr index} {
      set name $number($index)
      set value [lindex $counts $index]
      if {[info exists via_r($name)]} {
        if {$value > 0} {
          lappend vias $name $value
        }
      } elseif {$name in $fit_layers} {
        set length [ord::dbu_to_microns $value]
        lappend lengths $name $length
        set layer_total($name) [expr {$layer_total($name) + $length}]
        set routed_total($name) [expr {$routed_total($name) + [ord::dbu_to_microns [lindex $routed_counts $index]]}]
      }
    }
    set sta_net [sta::find_net [$net getName]]
    lappend samples $lengths $vias [wire_cap $net] \
      [sta::resistance_sta_ui [rsz::sum_parasitic_network_resist $sta_net]]
  }

  set all_wire 0.0
  foreach name $fit_layers {
    set all_wire [expr {$all_wire + $layer_total($name)}]
  }
  set free {}
  foreach name $fit_layers {
    if {$layer_total($name) >= 0.01 * $all_wire} {
      lappend free $name
    }
  }
  # Resistance is fitted on the wire less the vias at the kit's values. A
  # fit of V2 and V3 as well doubled their resistance and left 40 of the 500
  # endpoints beyond the bound, against 4 without it.
  set unknowns $free
  set size [llength $unknowns]
  foreach quantity {c r} {
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach {lengths vias cap res} $samples {
      set target [expr {$quantity eq "c" ? $cap : $res}]
      array unset along
      set weight 0.0
      foreach {name length} $lengths {
        set along($name) $length
        set weight [expr {$weight + $length}]
        if {$name ni $free} {
          set kit [expr {$quantity eq "c" ? $kit_c($name) : $kit_r($name)}]
          set target [expr {$target - $length * $kit}]
        }
      }
      if {$quantity eq "r"} {
        foreach {name count} $vias {
          set target [expr {$target - $count * $via_r($name)}]
        }
      }
      for {set i 0} {$i < $size} {incr i} {
        set li [expr {[info exists along([lindex $unknowns $i])] ? $along([lindex $unknowns $i]) : 0.0}]
        if {$li == 0.0} {
          continue
        }
        lset vector $i [expr {[lindex $vector $i] + $weight * $li * $target}]
        for {set j 0} {$j < $size} {incr j} {
          set lj [expr {[info exists along([lindex $unknowns $j])] ? $along([lindex $unknowns $j]) : 0.0}]
          lset matrix $i $j [expr {[lindex $matrix $i $j] + $weight * $li * $lj}]
        }
      }
    }
    set fitted($quantity) [solve $matrix $vector $size]
  }

  # The file is written only once every value is known to be positive.
  set lines {}
  foreach name $fit_layers {
    set index [lsearch $free $name]
    set r [expr {$index >= 0 ? [lindex $fitted(r) $index] : $kit_r($name)}]
    set c [expr {$index >= 0 ? [lindex $fitted(c) $index] : $kit_c($name)}]
    if {$r <= 0 || $c <= 0} {
      error "correlate.tcl: fit gives a non-positive value on $name (R $r, C $c)"
    }
    set layer_r($name) $r
    set layer_c($name) $c
    lappend lines [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $name $r $c]
    puts [format "correlate: %-3s R %.4e (kit %.4e)  C %.4e (kit %.4e)  global %.0f um  routed %.0f um" \
      $name $r $kit_r($name) $c $kit_c($name) $layer_total($name) $routed_total($name)]
  }
  # Placement estimates use the mean of the signal layers, weighted by the
  # wire on each.
  set mean_r 0.0
  set mean_c 0.0
  foreach name $fit_layers {
    set mean_r [expr {$mean_r + $layer_r($name) * $layer_total($name) / $all_wire}]
    set mean_c [expr {$mean_c + $layer_c($name) * $layer_total($name) / $all_wire}]
  }
  lappend lines [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" $mean_r $mean_c]

  set out [open $::env(FLOW_ROOT)/flow/rc_fit.tcl w]
  puts $out "# ============================================================================"
  puts $out "# rc_fit.tcl    Per-layer RC fitted to extraction (generated)"
  puts $out "# ============================================================================"
  puts $out ""
  # The build folder is named by its last two parts, which name the run.
  set folder [file join {*}[lrange [file split [file normalize $build]] end-1 end]]
  puts $out "# Written by scripts/correlate.tcl from the extraction of $folder/7_route.odb"
  puts $out "# with the kit's rules, over the global-route lengths of $folder/6_grt.odb."
  puts $out "# Resistance in kohm/um, capacitance in fF/um. Layers with under 1% of the"
  puts $out "# wire keep the kit's values."
  puts $out [join $lines \n]
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Check sessions
# ----------------------------------------------------------------------------

if {$action eq "routed"} {
  load_routed
  write_timing $work/routed.txt
  exit
}

if {$action eq "global"} {
  set ::SIGNOFF_MODE func
  load_design 6_grt.odb
  if {[info exists ::env(CORRELATE_RC)]} {
    source $::env(CORRELATE_RC)
    set_wire_rc -clock -layer $::env(FLOW_CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -global_routing

  # Both sessions read the constraints again once the parasitics are in
  # place, as sign-off does, since the port budgets count from the register
  # nearest the mean arrival at that time.
  read_constraints

  set out [open $work/global.txt w]
  set total 0.0
  foreach net [signal_nets] {
    set total [expr {$total + [wire_cap $net]}]
  }
  puts $out "total_wire_cap $total"
  set routed [open $work/routed.txt]
  gets $routed
  while {[gets $routed line] >= 0} {
    set pin [lindex $line 0]
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL"} {
      error "correlate.tcl: endpoint $pin is not in 6_grt.odb"
    }
    puts $out "$pin [get_property $sta_pin slack_max]"
  }
  close $routed
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Wire delay by net
# ----------------------------------------------------------------------------

# Vias of a net by its layer lengths (grt:: or drt:: route_layer_lengths),
# whose entries at cut layers count vias.
proc via_count {counts} {
  set total 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getNumber] < [llength $counts]} {
      incr total [lindex $counts [$layer getNumber]]
    }
  }
  return $total
}

# One line a signal net: name, loads, wire capacitance (fF), vias, and the
# wire delay to the load pin of latest rising arrival (ps at SS), with that
# pin. A net whose driver has no arrival is left out.
proc write_net_delays {file routed} {
  set out [open $file w]
  set scene [sta::find_scene SS]
  foreach net [signal_nets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } elseif {[$iterm isInputSignal]} {
        lappend loads $pin
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set start [get_property $driver arrival_max_rise]
    if {![string is double -strict $start] || abs($start) > 1e6} {
      continue
    }
    set delay 0.0
    set latest [get_full_name [lindex $loads 0]]
    foreach pin $loads {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival - $start > $delay} {
        set delay [expr {$arrival - $start}]
        set latest [get_full_name $pin]
      }
    }
    if {$routed} {
      set wire [$net getWire]
      set vias [expr {$wire eq "NULL" ? 0 : [via_count [drt::route_layer_lengths $wire]]}]
    } else {
      set vias [via_count [grt::route_layer_lengths $net]]
    }
    puts $out [list [$net getName] [llength $loads] [format %.3f [wire_cap $net]] $vias [format %.2f $delay] $latest]
  }
  close $out
}

if {$action eq "net_routed"} {
  load_routed
  write_net_delays $work/nets_routed.txt 1
  exit
}

if {$action eq "net_global"} {
  set ::SIGNOFF_MODE func
  load_design 6_grt.odb
  if {![grt::have_routes]} {
    error "correlate.tcl: 6_grt.odb holds no global route"
  }
  estimate_parasitics -global_routing
  read_constraints
  write_net_delays $work/nets_global.txt 0
  exit
}

if {$action eq "nets"} {
  run_step net_routed
  run_step net_global
  set action nets_report
}

# The report alone, from the files of the two sessions
if {$action eq "nets_report"} {
  foreach side {global routed} {
    set data [open $work/nets_$side.txt]
    while {[gets $data line] >= 0} {
      set figures($side,[lindex $line 0]) [lrange $line 1 end]
    }
    close $data
  }
  # Nets by their estimated wire delay, and the nets of most excess
  set bins {0 2 5 10 20 30 50}
  foreach low $bins {
    foreach key {count global routed cap_global cap_routed vias_global vias_routed} {
      set bin($low,$key) 0.0
    }
  }
  set rows {}
  set by_loads [dict create]
  set long_broadcasts 0
  foreach name [array names figures global,*] {
    set net [string range $name 7 end]
    if {![info exists figures(routed,$net)]} {
      continue
    }
    lassign $figures(global,$net) loads cap_global vias_global delay_global
    lassign $figures(routed,$net) ignored cap_routed vias_routed delay_routed
    if {$loads >= 8 && $delay_global >= 20.0} {
      incr long_broadcasts
    }
    if {$delay_global >= 5.0} {
      set group [expr {$loads == 1 ? "1" : $loads < 4 ? "2-3" : $loads < 8 ? "4-7" : $loads < 16 ? "8-15" : "16+"}]
      foreach key {count global routed cap_global cap_routed vias_global vias_routed} \
          value [list 1 $delay_global $delay_routed $cap_global $cap_routed $vias_global $vias_routed] {
        if {![dict exists $by_loads $group,$key]} {
          dict set by_loads $group,$key 0.0
        }
        dict set by_loads $group,$key [expr {[dict get $by_loads $group,$key] + $value}]
      }
    }
    set low 0
    foreach edge $bins {
      if {$delay_global >= $edge} {
        set low $edge
      }
    }
    set bin($low,count) [expr {$bin($low,count) + 1}]
    foreach key {global routed} value [list $delay_global $delay_routed] {
      set bin($low,$key) [expr {$bin($low,$key) + $value}]
    }
    foreach key {cap_global cap_routed vias_global vias_routed} value [list $cap_global $cap_routed $vias_global $vias_routed] {
      set bin($low,$key) [expr {$bin($low,$key) + $value}]
    }
    lappend rows [list $net $loads $cap_global $cap_routed $vias_global $vias_routed $delay_global $delay_routed \
      [expr {$delay_routed - $delay_global}]]
  }
  if {[llength $rows] == 0} {
    error "correlate.tcl: no net found in both sessions"
  }
  set report [open $build/reports/correlation_nets.rpt w]
  puts $report "Wire delay of each signal net, driver pin to its latest load pin, rising, at SS:"
  puts $report "global-route estimate of 6_grt.odb against extraction of 7_route.odb."
  puts $report ""
  puts $report [format "%-12s %7s %10s %10s %7s %9s %7s" "estimate ps" nets "estimate" routed ratio "C ratio" "vias"]
  foreach low $bins {
    if {$bin($low,count) == 0} {
      continue
    }
    set index [lsearch $bins $low]
    set high [expr {$index + 1 < [llength $bins] ? [lindex $bins $index+1] : "up"}]
    puts $report [format "%-12s %7d %10.1f %10.1f %7.3f %9.3f %7.2f" "$low to $high" [expr {int($bin($low,count))}] \
      $bin($low,global) $bin($low,routed) [expr {$bin($low,routed) / max($bin($low,global), 1e-9)}] \
      [expr {$bin($low,cap_routed) / max($bin($low,cap_global), 1e-9)}] \
      [expr {$bin($low,vias_routed) / max($bin($low,vias_global), 1.0)}]]
  }
  puts $report ""
  puts $report "Columns: sums of wire delay (ps), routed over estimated delay, capacitance and vias."
  puts $report ""
  puts $report "Nets of 5 ps of estimated wire delay or more, by their loads:"
  puts $report [format "%-12s %7s %10s %10s %7s %9s %7s" loads nets "estimate" routed ratio "C ratio" "vias"]
  foreach group {1 2-3 4-7 8-15 16+} {
    if {![dict exists $by_loads $group,count]} {
      continue
    }
    set value [lmap key {count global routed cap_global cap_routed vias_global vias_routed} {dict get $by_loads $group,$key}]
    lassign $value count global routed cap_global cap_routed vias_global vias_routed
    puts $report [format "%-12s %7d %10.1f %10.1f %7.3f %9.3f %7.2f" $group [expr {int($count)}] $global $routed \
      [expr {$routed / max($global, 1e-9)}] [expr {$cap_routed / max($cap_global, 1e-9)}] \
      [expr {$vias_routed / max($vias_global, 1.0)}]]
  }
  puts $report ""
  puts $report "Nets of 8 loads or more with 20 ps of estimated wire delay or more: $long_broadcasts"
  puts $report ""
  puts $report "Nets whose routed wire delay most exceeds the estimate:"
  puts $report [format "%-44s %5s %8s %8s %5s %5s %8s %8s %7s" net loads "C est" "C rout" "v est" "v rout" "d est" "d rout" excess]
  foreach row [lrange [lsort -real -decreasing -index 8 $rows] 0 24] {
    lassign $row net loads cap_global cap_routed vias_global vias_routed delay_global delay_routed excess
    puts $report [format "%-44s %5d %8.1f %8.1f %5d %5d %8.1f %8.1f %7.1f" $net $loads $cap_global $cap_routed \
      $vias_global $vias_routed $delay_global $delay_routed $excess]
  }
  close $report
  exit
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$action ne "check"} {
  error "correlate.tcl: unknown CORRELATE_ACTION $action"
}

run_step routed
run_step global

proc read_figures {file} {
  set data [open $file]
  lassign [gets $data] label total
  set slacks {}
  while {[gets $data line] >= 0} {
    lappend slacks {*}$line
  }
  close $data
  return [list $total $slacks]
}

lassign [read_figures $work/routed.txt] routed_cap routed_slacks
lassign [read_figures $work/global.txt] global_cap global_slacks
if {[llength $routed_slacks] != 2 * $endpoint_count} {
  error "correlate.tcl: [expr {[llength $routed_slacks] / 2}] endpoints read, $endpoint_count expected"
}

array set estimate $global_slacks
set worst_difference 0.0
set worst_pin ""
set misses 0
set sum 0.0
foreach {pin slack} $routed_slacks {
  if {![info exists estimate($pin)] || ![string is double -strict $estimate($pin)]} {
    error "correlate.tcl: no global-route slack for $pin"
  }
  set difference [expr {$estimate($pin) - $slack}]
  set sum [expr {$sum + $difference}]
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
    set worst_pin $pin
  }
  if {abs($difference) > $slack_bound} {
    incr misses
  }
}
set cap_error [expr {($global_cap - $routed_cap) / $routed_cap}]

set report [open $build/reports/correlation.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-44s %10.1f ps" "mean slack difference, estimate - extracted" [expr {$sum / $endpoint_count}]]
  puts $channel [format "%-44s %10.1f ps  %s" "largest slack difference" $worst_difference $worst_pin]
  puts $channel [format "%-44s %10d of %d" "endpoints beyond $slack_bound ps" $misses $endpoint_count]
  puts $channel [format "%-44s %10.1f fF" "wire capacitance, global-route estimate" $global_cap]
  puts $channel [format "%-44s %10.1f fF" "wire capacitance, extracted" $routed_cap]
  puts $channel [format "%-44s %10.1f %%" "capacitance difference" [expr {100 * $cap_error}]]
}
close $report

if {$misses > 0 || abs($cap_error) > $cap_bound} {
  puts "correlate: FAIL"
  exit 1
}
puts "correlate: PASS"
