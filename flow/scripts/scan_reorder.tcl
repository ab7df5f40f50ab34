# ============================================================================
# scan_reorder.tcl    Scan chains reordered by clock leaf and arrival
# ============================================================================

set chain_count $::env(FLOORPLAN_SCAN_CHAINS)

# Split bus ports come as escaped names (scan_in\[3\])
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Flops from scan_in to scan_out, and the pin that takes the last QN to
# scan_out (a buffer input or the port). Repair at placement can put a
# buffer on a link whose QN also drives logic, so links are followed
# through buffers, which are noted in passed_buffers.
set passed_buffers {}
# The tail pin is the last one back from scan_out that a buffer serving
# the chain alone drives. A buffer whose net also feeds logic stays on its
# flop: moving it with the tail put ring_body[94] on the logic of
# ring_body[192] and failed sign-off's equivalence (run p5).
proc trace_chain {scan_in scan_out limit} {
  set load $scan_out
  set net [$scan_out getNet]
  set alone 1
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_reorder: [$scan_out getName] is not driven by a scan flop"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan_reorder: [$scan_out getName] is driven through $master"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set alone 0
    }
    if {$alone} {
      set load [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }

  set members {}
  while {1} {
    lappend members [$inst getName]
    if {[llength $members] > $limit} {
      error "scan_reorder: the chain of [$scan_out getName] does not reach [$scan_in getName]"
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: SI of [$inst getName] is open"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[$scan_in getNet] ne $net} {
        error "scan_reorder: SI of [$inst getName] is not driven"
      }
      break
    }
    set inst [$driver getInst]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend ::passed_buffers [$inst getName]
      set net [[$inst findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
    }
    if {$driver eq "NULL"} {
      if {[$scan_in getNet] ne $net} {
        error "scan_reorder: SI of [lindex $members end] is not driven"
      }
      break
    }
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
      error "scan_reorder: SI of [lindex $members end] is driven by [$inst getName], not by a scan flop's QN"
    }
  }
  return [list [lreverse $members] $load]
}

# Scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set scan_flops [lsort $scan_flops]

# Present chains
set stitched [dict create]
set tail_loads [dict create]
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain [dict get $ports "scan_in\[$chain\]"] [dict get $ports "scan_out\[$chain\]"] \
    [llength $scan_flops]] members load
  dict set stitched $chain $members
  dict set tail_loads $chain $load
  foreach name $members {
    if {[dict exists $seen $name]} {
      error "scan_reorder: $name lies on chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
  }
}
if {[dict size $seen] != [llength $scan_flops]} {
  error "scan_reorder: the chains hold [dict size $seen] of [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Clock leaves and the tree above them
# ----------------------------------------------------------------------------

# A leaf is the net on the CLK pin, whatever cell drives it.
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  error "scan_reorder: clock net [$net getName] is driven by $master"
}

# Leaf, centre and early arrival at FF of each flop
set flop_leaf [dict create]
set flop_point [dict create]
set flop_arrival [dict create]
set leaf_flops [dict create]
foreach name $scan_flops {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    error "scan_reorder: $name has no clock"
  }
  set leaf [[$clock_pin getNet] getName]
  set box [$inst getBBox]
  dict set flop_leaf $name $leaf
  dict set flop_point $name [list \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict set flop_arrival $name [arrival $clock_pin min]
  dict lappend leaf_flops $leaf $name
}

# Ancestors, arrivals and domain of each leaf
set leaf_ancestors [dict create]
set net_arrival [dict create]
set domain_roots [dict create]
foreach leaf [lsort [dict keys $leaf_flops]] {
  set net [$block findNet $leaf]
  set ancestors {}
  while {$net ne ""} {
    set name [$net getName]
    lappend ancestors $name
    if {![dict exists $net_arrival $name]} {
      set driver [$net getFirstOutput]
      dict set net_arrival $name [expr {$driver eq "NULL" ? 0.0 : [arrival $driver min]}]
    }
    set root $net
    set net [clock_parent $net]
    if {[llength $ancestors] > 64} {
      error "scan_reorder: the clock of leaf $leaf does not reach a port"
    }
  }
  set bterms [$root getBTerms]
  set domain [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}]
  if {$domain ni {clk ring_clk}} {
    error "scan_reorder: leaf $leaf is clocked from '$domain', not clk or ring_clk"
  }
  dict set leaf_ancestors $leaf $ancestors
  dict set domain_roots $domain [$root getName]
}

proc common_arrival {launch_leaf capture_leaf} {
  set launch_ancestors [dict get $::leaf_ancestors $launch_leaf]
  foreach net [dict get $::leaf_ancestors $capture_leaf] {
    if {$net in $launch_ancestors} {
      return [dict get $::net_arrival $net]
    }
  }
  error "scan_reorder: leaves $launch_leaf and $capture_leaf share no clock net"
}

# ----------------------------------------------------------------------------
# Hold model of a scan link
# ----------------------------------------------------------------------------

# The hold slack at SI is estimated as
#   base + (launch - capture) - pessimism * (capture - common)
# from the early arrivals at FF of the two clock pins and of the last net
# that their paths share. The derates act on the unshared path alone, so
# two leaves of equal arrival under different trunks still fail hold. Both
# factors are fitted to the present links. A scan_in port is taken as a
# launch at the domain's mean arrival that shares no clock path, because
# ports.sdc refers it to the register nearest that mean.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc link_slack {launch_arrival capture_arrival launch_leaf capture_leaf} {
  set slack [expr {$::hold_base + $launch_arrival - $capture_arrival}]
  if {$launch_leaf ne $capture_leaf} {
    set common [expr {$launch_leaf eq "" ? 0.0 : [common_arrival $launch_leaf $capture_leaf]}]
    set slack [expr {$slack - $::hold_pessimism * ($capture_arrival - $common)}]
  }
  return $slack
}

# Slack of the present links
set same_leaf {}
set cross_leaf {}
dict for {chain members} $stitched {
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    set slack [get_property [sta::find_pin "$capture/SI"] slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    set launch_leaf [dict get $flop_leaf $launch]
    set capture_leaf [dict get $flop_leaf $capture]
    set launch_arrival [dict get $flop_arrival $launch]
    set capture_arrival [dict get $flop_arrival $capture]
    if {$launch_leaf eq $capture_leaf} {
      lappend same_leaf [expr {$slack - $launch_arrival + $capture_arrival}]
    } else {
      set unshared [expr {$capture_arrival - [common_arrival $launch_leaf $capture_leaf]}]
      lappend cross_leaf [list $slack $launch_arrival $capture_arrival $unshared]
    }
  }
}

# Fit
if {[llength $same_leaf] < 20} {
  error "scan_reorder: [llength $same_leaf] links within one leaf, too few to fit the hold model"
}
set hold_base [median $same_leaf]

# Links that share all but a few ps of clock path tell little about the
# pessimism, so they are left out of its fit.
set fit_unshared 20.0
set ratios {}
foreach link $cross_leaf {
  lassign $link slack launch_arrival capture_arrival unshared
  if {$unshared > $fit_unshared} {
    lappend ratios [expr {($hold_base + $launch_arrival - $capture_arrival - $slack) / $unshared}]
  }
}
if {[llength $ratios] < 20} {
  error "scan_reorder: [llength $ratios] links between leaves, too few to fit the hold model"
}
set hold_pessimism [median $ratios]
if {$hold_pessimism < 0.0 || $hold_pessimism > 0.5} {
  error "scan_reorder: fitted hold pessimism [format %.3f $hold_pessimism] is out of range"
}
puts [format "scan_reorder: hold model from %d links, base %.1f ps, pessimism %.3f of the unshared clock path" \
  [expr {[llength $same_leaf] + [llength $ratios]}] $hold_base $hold_pessimism]

# ----------------------------------------------------------------------------
# Chains by tree order
# ----------------------------------------------------------------------------

# The flops of each domain are listed depth first through its clock tree,
# children from west to east, and cut into chains of equal length in the
# order of the scan_in ports. A chain then holds whole subtrees, and most
# of its leaf steps go between sibling leaves. The port constraints time
# chains 13 to 15 against ring_clk and the others against clk.
set ring_chains {13 14 15}
set domain_chains [dict create clk {} ring_clk {}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict lappend domain_chains [expr {$chain in $ring_chains ? "ring_clk" : "clk"}] $chain
}

# Children and flop count of every tree net
set subtree_count [dict create]
set subtree_x [dict create]
set children [dict create]
dict for {leaf ancestors} $leaf_ancestors {
  foreach net $ancestors {
    if {![dict exists $children $net]} {
      dict set children $net {}
      dict set subtree_count $net 0
      dict set subtree_x $net 0.0
    }
  }
  foreach net [lrange $ancestors 0 end-1] parent [lrange $ancestors 1 end] {
    if {$net ni [dict get $children $parent]} {
      dict lappend children $parent $net
    }
  }
  foreach name [dict get $leaf_flops $leaf] {
    set x [lindex [dict get $flop_point $name] 0]
    foreach net $ancestors {
      dict incr subtree_count $net
      dict set subtree_x $net [expr {[dict get $subtree_x $net] + $x}]
    }
  }
}

set chains [dict create]
set domain_mean [dict create]
dict for {domain chain_ids} $domain_chains {
  if {![dict exists $domain_roots $domain]} {
    error "scan_reorder: no scan flop is clocked from $domain"
  }

  # Depth-first order
  set sequence {}
  set stack [list [dict get $domain_roots $domain]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $leaf_flops $net]} {
      set own [lmap name [dict get $leaf_flops $net] {list $name [lindex [dict get $flop_point $name] 0]}]
      lappend sequence {*}[lmap entry [lsort -real -index 1 $own] {lindex $entry 0}]
    }
    set kids {}
    foreach child [dict get $children $net] {
      lappend kids [list $child [expr {[dict get $subtree_x $child] / [dict get $subtree_count $child]}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $kids] {
      lappend stack [lindex $entry 0]
    }
  }

  # Cut into chains
  set pins [lmap chain $chain_ids {list $chain [[[dict get $ports "scan_in\[$chain\]"] getBBox] xMin]}]
  set chain_ids [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
  dict set domain_mean $domain [expr {[tcl::mathop::+ {*}[lmap name $sequence {dict get $flop_arrival $name}]] \
    / [llength $sequence]}]
  set count [llength $chain_ids]
  set first 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {[llength $sequence] / $count + ($index < [llength $sequence] % $count)}]
    dict set chains [lindex $chain_ids $index] [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
  }
}

# ----------------------------------------------------------------------------
# Order of the leaves in a chain
# ----------------------------------------------------------------------------

# A step into a leaf costs its wire plus late_weight um for each ps that
# the estimated hold slack falls short of hold_target, which is the margin
# that hold repair asks for. The step out to scan_out costs its wire alone.
set hold_target $::env(GRT_HOLD_MARGIN)
set late_weight 20.0

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Local search on the route, by reversals of a stretch and by moves of up
# to three nodes. The first and last nodes are the ports and stay.
proc improve_route {cost route} {
  set last [expr {[llength $route] - 2}]
  set improved 1
  while {$improved} {
    set improved 0

    # Reversals
    for {set start 1} {$start < $last} {incr start} {
      set before [lindex $route [expr {$start - 1}]]
      set head [lindex $route $start]
      set forward 0.0
      set backward 0.0
      for {set end [expr {$start + 1}]} {$end <= $last} {incr end} {
        set previous [lindex $route [expr {$end - 1}]]
        set node [lindex $route $end]
        set after [lindex $route [expr {$end + 1}]]
        set forward [expr {$forward + [lindex $cost $previous $node]}]
        set backward [expr {$backward + [lindex $cost $node $previous]}]
        set change [expr {[lindex $cost $before $node] + [lindex $cost $head $after] + $backward \
          - [lindex $cost $before $head] - [lindex $cost $node $after] - $forward}]
        if {$change < -1e-6} {
          set route [concat [lrange $route 0 [expr {$start - 1}]] \
            [lreverse [lrange $route $start $end]] [lrange $route [expr {$end + 1}] end]]
          set improved 1
          break
        }
      }
    }

    # Moves
    foreach span {1 2 3} {
      for {set start 1} {$start + $span - 1 <= $last} {incr start} {
        set segment [lrange $route $start [expr {$start + $span - 1}]]
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set before [lindex $route [expr {$start - 1}]]
        set after [lindex $route [expr {$start + $span}]]
        set forward 0.0
        set backward 0.0
        foreach from [lrange $segment 0 end-1] to [lrange $segment 1 end] {
          set forward [expr {$forward + [lindex $cost $from $to]}]
          set backward [expr {$backward + [lindex $cost $to $from]}]
        }
        set removed [expr {[lindex $cost $before $head] + [lindex $cost $tail $after] - [lindex $cost $before $after]}]
        set rest [concat [lrange $route 0 [expr {$start - 1}]] [lrange $route [expr {$start + $span}] end]]
        for {set gap 1} {$gap < [llength $rest]} {incr gap} {
          set left [lindex $rest [expr {$gap - 1}]]
          set right [lindex $rest $gap]
          set joined [expr {[lindex $cost $left $head] + [lindex $cost $tail $right] - [lindex $cost $left $right]}]
          set turned [expr {[lindex $cost $left $tail] + [lindex $cost $head $right] - [lindex $cost $left $right] \
            + $backward - $forward}]
          if {$joined - $removed < -1e-6} {
            set route [linsert $rest $gap {*}$segment]
          } elseif {$turned - $removed < -1e-6} {
            set route [linsert $rest $gap {*}[lreverse $segment]]
          } else {
            continue
          }
          set improved 1
          break
        }
      }
    }
  }
  return $route
}

set end_tolerance 8.0
proc end_flop {names point mean} {
  set best ""
  set best_key {}
  foreach name $names {
    if {[string match *first_stage* $name]} {
      continue
    }
    set offset [expr {abs([dict get $::flop_arrival $name] - $mean)}]
    set outside [expr {$offset > $::end_tolerance}]
    set key [list $outside [expr {$outside ? $offset : [distance $point [dict get $::flop_point $name]]}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $name
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "scan_reorder: a chain holds only synchronizer first stages"
  }
  return $best
}

set end_offsets [dict create]
set orders [dict create]
dict for {chain members} $chains {
  set scan_in_box [[dict get $ports "scan_in\[$chain\]"] getBBox]
  set scan_out_box [[dict get $ports "scan_out\[$chain\]"] getBBox]
  set scan_in_point [list [ord::dbu_to_microns [$scan_in_box xMin]] [ord::dbu_to_microns [$scan_in_box yMin]]]
  set scan_out_point [list [ord::dbu_to_microns [$scan_out_box xMin]] [ord::dbu_to_microns [$scan_out_box yMin]]]

  # Leaf groups, with the ports as first and last node
  set groups [dict create]
  foreach name $members {
    dict lappend groups [dict get $flop_leaf $name] $name
  }
  set domain [expr {$chain in $ring_chains ? "ring_clk" : "clk"}]
  set nodes [list [list {} {} $scan_in_point [dict get $domain_mean $domain]]]
  dict for {leaf names} $groups {
    set points [lmap name $names {dict get $flop_point $name}]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $flop_arrival $name}]] / [llength $names]}]
    lappend nodes [list $leaf $names $centre $mean]
  }
  lappend nodes [list {} {} $scan_out_point 0.0]

  # Cost of every step
  set cost {}
  foreach from $nodes {
    lassign $from from_leaf from_names from_point from_arrival
    set row {}
    foreach to $nodes {
      lassign $to to_leaf to_names to_point to_arrival
      set value [distance $from_point $to_point]
      if {$to_leaf ne "" && $from_leaf ne $to_leaf} {
        set short [expr {$hold_target - [link_slack $from_arrival $to_arrival $from_leaf $to_leaf]}]
        set value [expr {$value + $late_weight * max(0.0, $short)}]
      }
      lappend row $value
    }
    lappend cost $row
  }
  set route {}
  for {set node 0} {$node < [llength $nodes]} {incr node} {
    lappend route $node
  }
  set route [improve_route $cost $route]

  # Flops of each leaf by nearest neighbour, drawn towards the next leaf
  set order {}
  set point $scan_in_point
  foreach node [lrange $route 1 end-1] next [lrange $route 2 end] {
    set target [lindex $nodes $next 2]
    set left [lindex $nodes $node 1]
    while {[llength $left] > 0} {
      set best ""
      set best_score 1e12
      foreach name $left {
        set score [expr {[distance $point [dict get $flop_point $name]] \
          - 0.5 * [distance [dict get $flop_point $name] $target]}]
        if {$score < $best_score} {
          set best $name
          set best_score $score
        }
      }
      lappend order $best
      set point [dict get $flop_point $best]
      set left [lsearch -all -inline -not -exact $left $best]
    }
  }

  # The flops at both ends are port registers of the scan ports, which
  # sign-off holds within 5% of the period of the mean clock arrival, and a
  # chain end on an early leaf broke that by 1.2 ps (run r12t). Each end
  # takes the flop nearest its port among those within end_tolerance of
  # the domain's mean at FF, or else the flop nearest the mean. A
  # synchronizer's first stage never takes an end, since it must not drive
  # scan_out.
  set mean [dict get $domain_mean $domain]
  set last [end_flop $order $scan_out_point $mean]
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  set first [end_flop [lrange $order 0 end-1] $scan_in_point $mean]
  set order [concat [list $first] [lsearch -all -inline -not -exact $order $first]]
  dict set end_offsets $chain [list [expr {[dict get $flop_arrival $first] - $mean}] [expr {[dict get $flop_arrival $last] - $mean}]]
  dict set orders $chain $order
}

# Length and membership checks
set chain_spread 0.05
set lengths [lmap {chain order} $orders {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $chain_spread * $longest} {
  error "scan_reorder: chains of $shortest to $longest flops differ by more than 5%"
}
if {[llength [lsort -unique [concat {*}[dict values $orders]]]] != [llength $scan_flops] ||
    [llength [concat {*}[dict values $orders]]] != [llength $scan_flops]} {
  error "scan_reorder: the new chains do not hold every scan flop exactly once"
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

foreach chain [lsort -integer [dict keys $orders]] {
  set previous [[dict get $ports "scan_in\[$chain\]"] getNet]
  foreach name [dict get $orders $chain] {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
  }
  set load [dict get $tail_loads $chain]
  $load disconnect
  $load connect $previous
}

# Check against the database
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex [trace_chain [dict get $ports "scan_in\[$chain\]"] [dict get $ports "scan_out\[$chain\]"] \
    [llength $scan_flops]] 0]
  if {$members ne [dict get $orders $chain]} {
    error "scan_reorder: chain $chain in the database differs from its order"
  }
}

# Buffers of the old links that drive nothing now
set removed_buffers 0
set removing 1
while {$removing} {
  set removing 0
  foreach name [lsort -unique $passed_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed_buffers
      set removing 1
    }
  }
}
puts "scan_reorder: [llength [lsort -unique $passed_buffers]] buffers on the old links, $removed_buffers of them removed"

# ----------------------------------------------------------------------------
# Port buffers of scan_in
# ----------------------------------------------------------------------------

# The ports got no buffer at placement, where their SI pins were still
# tied, and in release 1.1 hold buffers happened to take their place. A
# port that met a flop directly failed sign-off's port buffer rule (run
# r12t), so each scan_in gets a buffer beside its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [dict get $ports "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_input$chain"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "scan_input${chain}_net"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# Wire is counted as in scan_stitch.tcl, from the scan_in pin through the
# flop centres to the last flop.
proc chain_wire {scan_in order} {
  set box [$scan_in getBBox]
  set point [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set wire 0.0
  foreach name $order {
    set next [dict get $::flop_point $name]
    set wire [expr {$wire + [distance $point $next]}]
    set point $next
  }
  return $wire
}

# Wire and leaf steps
set leaf_arrival [dict create]
dict for {leaf names} $leaf_flops {
  dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $flop_arrival $name}]] / [llength $names]}]
}

set wire_before 0.0
set wire_after 0.0
set wire_um [dict create]
set leaf_steps 0
set later_steps 0
set short_steps 0
foreach chain [lsort -integer [dict keys $orders]] {
  set scan_in [dict get $ports "scan_in\[$chain\]"]
  set order [dict get $orders $chain]
  set wire_before [expr {$wire_before + [chain_wire $scan_in [dict get $stitched $chain]]}]
  dict set wire_um $chain [chain_wire $scan_in $order]
  set wire_after [expr {$wire_after + [dict get $wire_um $chain]}]
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set launch_leaf [dict get $flop_leaf $launch]
    set capture_leaf [dict get $flop_leaf $capture]
    if {$launch_leaf eq $capture_leaf} {
      continue
    }
    incr leaf_steps
    if {[dict get $leaf_arrival $capture_leaf] > [dict get $leaf_arrival $launch_leaf]} {
      incr later_steps
    }
    set slack [link_slack [dict get $flop_arrival $launch] [dict get $flop_arrival $capture] $launch_leaf $capture_leaf]
    if {$slack < $hold_target} {
      incr short_steps
    }
  }
}

set end_worst [tcl::mathfunc::max {*}[lmap offset [concat {*}[dict values $end_offsets]] {expr {abs($offset)}}]]
puts [format "scan_reorder: chain ends within %.1f ps of their domain's mean arrival at FF" $end_worst]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Report
set report [open $::env(BUILD)/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %9s  %s" chain domain length wire_um "last flop"]
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]
  set domain [expr {$chain in $ring_chains ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d %9.1f  %s" $chain $domain [llength $order] \
    [dict get $wire_um $chain] [plain_name [lindex $order end]]]
}
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]
  set domain [expr {$chain in $ring_chains ? "ring_clk" : "clk"}]
  puts $report "\nchain $chain $domain [llength $order]"
  foreach name $order {
    puts $report [plain_name $name]
  }
}
close $report

puts [format "scan_reorder: %d chains of %d to %d flops (%.1f%%): %s" [dict size $orders] $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}] \
  [join [lmap chain [lsort -integer [dict keys $orders]] {format "%d:%d" $chain [llength [dict get $orders $chain]]}]]]
puts [format "scan_reorder: chain wire %.0f um as stitched and %.0f um reordered" $wire_before $wire_after]
puts [format "scan_reorder: %d leaf steps, %d of them to a later leaf at FF and %d short of %.0f ps hold by estimate" \
  $leaf_steps $later_steps $short_steps $hold_target]
