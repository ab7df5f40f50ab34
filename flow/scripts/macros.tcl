# ============================================================================
# macros.tcl    Skew-buffer macro pairs and floorplan regions
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by group and parity
# ----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  set even [string match *even* $name]
  set odd  [string match *odd* $name]
  if {![regexp {gen_group\\?\[(\d+)\\?\]} $name -> group] || $even == $odd} {
    error "macros: cannot tell the group and parity of $name"
  }
  set parity [expr {$even ? "even" : "odd"}]
  if {[dict exists $macros $group $parity]} {
    error "macros: two $parity macros in group $group"
  }
  dict set macros $group $parity $inst
}
foreach group {0 1 2 3} {
  foreach parity {even odd} {
    if {![dict exists $macros $group $parity]} {
      error "macros: no $parity macro in group $group"
    }
  }
}

# ----------------------------------------------------------------------------
# Vertical position
# ----------------------------------------------------------------------------

# Macro origins sit on multiples of 2.16 um, the common grid of the rows
# (0.27 um) and of the M4 tracks (0.048 um) that the macro pins lie on.
set macro_master [[dict get $macros 0 even] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_grid   2.16
set site_width   0.054
set halo         2.0

set macro_bottom [expr {floor(($keepout_south - 2.0 - $macro_height) / $macro_grid) * $macro_grid}]
set macro_top    [expr {$macro_bottom + $macro_height}]

# Read-data pins take the lowest 36.65 um of the pin edge
set read_top [expr {$macro_bottom + 36.72}]

# ----------------------------------------------------------------------------
# Channel and strip widths
# ----------------------------------------------------------------------------

# Area of the cells whose names match a pattern, with the logic of their
# input cones. Most gates lose their module in the flat netlist, so a cone
# is the only way to find them. Flip-flops count as their scan twins.
proc logic_area {block pattern} {
  set dbu [$block getDbUnitsPerMicron]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend queue $inst
    }
  }
  set seeds [llength $queue]
  set seen [dict create]
  set area 0.0
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set master [$inst getMaster]
    set name [$master getName]
    set register [regexp {^(DFF|SDF|ICG)} $name]
    if {$register && $index >= $seeds} {
      continue
    }
    if {[regsub {^DFFHQN} $name SDFH scan_name]} {
      set master [[ord::get_db] findMaster $scan_name]
    }
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || $net eq ""} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && $driver ne ""} {
        lappend queue [$driver getInst]
      }
    }
  }
  return $area
}

# Each region needs room for its synthesized area, with a quarter more for
# repair, clock tree and hold buffers, at 65% density.
set growth  1.25
set density 0.65
set group_need 0.0
foreach group {0 1 2 3} {
  set area [logic_area $block "gen_group\\\\?\\\[$group\\\\?\\\]"]
  set group_need [expr {max($group_need, $area * $growth / $density)}]
}
set west_need [expr {[logic_area $block {^u_assembler\.}] * $growth / $density}]

# A group's rows are its channel between the halos and the south band under
# its pair. The west strip is a column of rows beside the pixel pins.
set south_rows [expr {$macro_bottom - $core_south - $halo}]
set channel_need [expr {($group_need + 2 * $halo * $macro_height - 2 * $macro_width * $south_rows) \
  / ($macro_height + $south_rows)}]
set west_strip [expr {ceil(($west_need / $macro_height + $halo) / $site_width) * $site_width}]

# The channels share the rest of the width
set channel [expr {($core_width - $west_strip - 8 * $macro_width - 4 * $site_width) / 4.0}]
set channel [expr {floor(($macro_width + $channel) / $site_width) * $site_width - $macro_width}]
if {$channel < $channel_need} {
  error [format "macros: channel %.2f um, groups need %.2f um" $channel $channel_need]
}
puts [format "macros: group need %.0f um2, west strip need %.0f um2" $group_need $west_need]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pairs are laid from the east edge westwards. The odd macro turns its back
# to the east and the even macro of the next group its back to the west, so
# the backs abut to within one site.
set x [expr {$core_west + floor(($core_width - $macro_width) / $site_width) * $site_width}]
foreach group {3 2 1 0} {
  set odd_x  $x
  set even_x [expr {$odd_x - $channel - $macro_width}]
  place_macro -macro_name [[dict get $macros $group odd] getName] \
    -location [list $odd_x $macro_bottom] -orientation R0 -exact
  place_macro -macro_name [[dict get $macros $group even] getName] \
    -location [list $even_x $macro_bottom] -orientation MY -exact
  dict set pair_x $group [list $even_x [expr {$odd_x + $macro_width}]]
  set x [expr {floor(($even_x - $macro_width) / $site_width) * $site_width}]
}
dict for {group pair} $macros {
  dict for {parity inst} $pair {
    $inst setPlacementStatus FIRM
  }
}
puts [format "macros: bottom %.2f um, channel %.2f um (needed %.2f), west strip %.2f um" \
  $macro_bottom $channel $channel_need [expr {[lindex [dict get $pair_x 0] 0] - $core_west}]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Boxes in um, kept in the database for the floorplan check and the
# density report.
set regions [list west_strip [list $core_west $macro_bottom [lindex [dict get $pair_x 0] 0] $macro_top]]
foreach group {0 1 2 3} {
  lassign [dict get $pair_x $group] pair_west pair_east
  set channel_west [expr {$pair_west + $macro_width}]
  set channel_east [expr {$channel_west + $channel}]
  set south_west [expr {$group == 0 ? $core_west : $pair_west}]
  set south_east [expr {$group == 3 ? $core_east : $pair_east}]
  lappend regions \
    upper_channel_$group [list $channel_west $read_top $channel_east $macro_top] \
    lower_channel_$group [list $channel_west $macro_bottom $channel_east $read_top] \
    south_band_$group    [list $south_west $core_south $south_east $macro_bottom]
}
lappend regions north_band [list $core_west $macro_top $keepout_west $core_north]
set regions [dict map {name box} $regions {lmap value $box {format %.3f $value}}]
odb::dbStringProperty_create $block floorplan_regions_um $regions
