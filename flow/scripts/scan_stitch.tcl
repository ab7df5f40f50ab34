# ============================================================================
# scan_stitch.tcl    Scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains by domain
# ----------------------------------------------------------------------------

# The port constraints time scan_in and scan_out of chains 13 to 15 against
# ring_clk and the others against clk.
set chain_count $::env(FLOORPLAN_SCAN_CHAINS)
set domain_chains [dict create ring_clk {13 14 15}]
dict set domain_chains clk {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain ni [dict get $domain_chains ring_clk]} {
    dict lappend domain_chains clk $chain
  }
}
# Split bus ports come as escaped names (scan_in\[3\])
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}

# ----------------------------------------------------------------------------
# Clock port of each scan flop
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc first_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$inst getName] has no [string tolower $direction] pin"
}

# Follows a clock net back through buffers, inverters and clock gates to
# the port that drives it, or returns an empty name.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : {}}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[first_pin $inst Input] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set flops [dict create clk {} ring_clk {}]
set net_domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set clock_name [$clock_net getName]
  if {![dict exists $net_domains $clock_name]} {
    dict set net_domains $clock_name [clock_port $clock_net]
  }
  set domain [dict get $net_domains $clock_name]
  if {![dict exists $flops $domain]} {
    error "scan_stitch: [$inst getName] is clocked from '$domain', not clk or ring_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Bands of a few flops from one end of a column to the other, each band
# ordered by x and every second one reversed.
proc serpentine {flops from_north band_size} {
  set order [expr {$from_north ? "-decreasing" : "-increasing"}]
  set flops [lsort -integer $order -index 2 $flops]
  set result {}
  set reverse 0
  for {set first 0} {$first < [llength $flops]} {incr first $band_size} {
    set band [lsort -integer -index 1 [lrange $flops $first [expr {$first + $band_size - 1}]]]
    if {$reverse} {
      set band [lreverse $band]
    }
    lappend result {*}$band
    set reverse [expr {!$reverse}]
  }
  return $result
}

# Each chain takes a stripe of its domain's flops, in equal shares from west
# to east. It runs down the west half of the stripe and back up the east
# half, so that both ends lie at the north edge beside the scan pins.
set band_size 6
set chains [dict create]
dict for {domain members} $flops {
  set chain_ids [dict get $domain_chains $domain]
  set pins {}
  foreach chain $chain_ids {
    lappend pins [list $chain [[[dict get $ports "scan_in\[$chain\]"] getBBox] xMin]]
  }
  set chain_ids [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

  set members [lsort -integer -index 1 $members]
  set count [llength $chain_ids]
  set first 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {[llength $members] / $count + ($index < [llength $members] % $count)}]
    set stripe [lrange $members $first [expr {$first + $length - 1}]]
    incr first $length

    set half [expr {$length / 2}]
    set order [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1 $band_size] \
      [serpentine [lrange $stripe $half end] 0 $band_size]]

    # A synchronizer's first stage must not drive scan_out. If the chain
    # ends on one, the nearest earlier flop that is not one moves to the end.
    set last [expr {[llength $order] - 1}]
    for {set other $last} {$other >= 0} {incr other -1} {
      if {![string match *first_stage* [[lindex $order $other 0] getName]]} {
        break
      }
    }
    if {$other < 0} {
      error "scan_stitch: chain [lindex $chain_ids $index] holds only synchronizer first stages"
    }
    if {$other != $last} {
      set moved [lindex $order $other]
      set order [linsert [lreplace $order $other $other] end $moved]
    }
    dict set chains [lindex $chain_ids $index] [list $domain $order]
  }
}

set chain_spread 0.05
set lengths [lmap {chain entry} $chains {llength [lindex $entry 1]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $chain_spread * $longest} {
  error "scan_stitch: chains of $shortest to $longest flops differ by more than 5%"
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

proc tie_cell {inst} {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

set wire_um [dict create]
dict for {chain entry} $chains {
  set scan_in [dict get $ports "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set point [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
  set wire 0
  foreach flop [lindex $entry 1] {
    lassign $flop inst x y
    set wire [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    set point [list $x $y]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, through buffers. The pin that the tie
  # drives, a buffer input or the port itself, moves to the last QN.
  set scan_out [dict get $ports "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  set load $scan_out
  while {[set driver [net_driver $net]] ne {} && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set load [first_pin [$driver getInst] Input]
    set net [$load getNet]
  }
  if {$driver eq {} || ![tie_cell [$driver getInst]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a tie cell"
  }
  $load disconnect
  $load connect $previous
  dict set wire_um $chain [expr {$wire / double($dbu)}]
}

# Tie cells left without a load. They are removed by repair_tie_fanout,
# because odb::dbInst_destroy after timing-driven placement leaves the
# resizer with stale drivers, and repair_design then stops (ORD-2018).
proc tie_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    incr count [tie_cell $inst]
  }
  return $count
}

set ties [tie_count $block]
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
set removed [expr {$ties - [tie_count $block]}]

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set report [open $::env(BUILD)/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %9s  %s" chain domain length wire_um "last flop"]
dict for {chain entry} $chains {
  lassign $entry domain order
  puts $report [format "%-6d %-9s %7d %9.1f  %s" $chain $domain [llength $order] \
    [dict get $wire_um $chain] [plain_name [lindex $order end 0]]]
}
dict for {chain entry} $chains {
  lassign $entry domain order
  puts $report "\nchain $chain $domain [llength $order]"
  foreach flop $order {
    puts $report [plain_name [lindex $flop 0]]
  }
}
close $report

puts [format "scan_stitch: %d chains of %d to %d flops (%.1f%%), %d tie cells removed, %.0f um of chain wire" \
  [dict size $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $removed \
  [tcl::mathop::+ {*}[dict values $wire_um]]]
