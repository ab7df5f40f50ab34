# ============================================================================
# spares.tcl    Spare-cell clusters where the placed logic is
# ============================================================================

# Sourced by place.tcl after global placement. spare_flops places the
# scan flop of each cluster ahead of the scan stitch, which takes it into a
# chain, and spare_cells adds the logic cells and the tie after the
# stitch, whose tie repair would otherwise split the cluster's tie net.
#
# Each bin of PLACE_SPARE_BIN um that holds at least PLACE_SPARE_MIN_CELLS
# placed cells takes a cluster at the centroid of those cells, and
# clusters are then added at the centroid of any cells still farther than
# PLACE_SPARE_REACH um from one. A site over a macro or a hard blockage is
# moved out to the nearest edge.

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc uncovered {points sites reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set near 0
    foreach site $sites {
      set dx [expr {$x - [lindex $site 0]}]
      set dy [expr {$y - [lindex $site 1]}]
      if {$dx * $dx + $dy * $dy <= $reach * $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}

proc clear_site {site obstacles} {
  lassign $site x y
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc spare_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {$::env(PLACE_SPARE_BIN) * $dbu}]
  set reach [expr {$::env(PLACE_SPARE_REACH) * $dbu}]

  # Placed logic and what it may not sit on
  set points {}
  set obstacles {}
  set halo [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Sites by bin
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $point
  }
  set sites {}
  foreach key [lsort [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] >= $::env(PLACE_SPARE_MIN_CELLS)} {
      lappend sites [centroid $members]
    }
  }

  # Cells out of reach
  set left [uncovered $points $sites $reach]
  while {[llength $left] > 0} {
    lassign [lindex $left 0] x0 y0
    set group {}
    foreach point $left {
      if {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0) <= $reach} {
        lappend group $point
      }
    }
    lappend sites [centroid $group]
    set left [uncovered $left [lrange $sites end end] $reach]
  }
  puts "spares.tcl: [llength $sites] cluster sites for [llength $points] placed cells"
  return [lmap site $sites {clear_site $site $obstacles}]
}

proc place_at {inst site} {
  lassign $site x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Each cluster takes a scan flop on clk. A dont_touch flop stops the tree
# builder, so the flops are left free.
proc spare_flops {sites} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net ""
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set enable_net [[$inst findITerm SE] getNet]
      break
    }
  }
  set cluster 0
  foreach site $sites {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PLACE_SPARE_FLOP)] spare_${cluster}_flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    place_at $flop $site
    incr cluster
  }
}

proc spare_cells {sites} {
  set block [ord::get_db_block]
  set cluster 0
  foreach site $sites {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PLACE_SPARE_TIE)] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
    [$tie findITerm L] connect $tie_net
    [[$block findInst spare_${cluster}_flop] findITerm D] connect $tie_net
    place_at $tie $site
    set index 0
    foreach name $::env(PLACE_SPARE_CELLS) {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${cluster}_cell$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      place_at $inst $site
      incr index
    }
    incr cluster
  }

  # global_connect passes over dont_touch cells, so the supplies are joined
  # before the mark is set.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares.tcl: $cluster clusters of [expr {[llength $::env(PLACE_SPARE_CELLS)] + 2}] cells"
}
