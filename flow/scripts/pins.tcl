# ============================================================================
# pins.tcl    Port pins by interface and edge
# ============================================================================

# Ports of one bus in bit order
proc bus_ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly between two positions along an edge, each on the
# nearest free track of the edge's layer.
proc spread_pins {block ports edge from to} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}]
  set step [expr {($to - $from) / double([llength $ports])}]
  set used {}
  set index 0
  foreach port $ports {
    set target [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set best {}
    foreach track $tracks {
      if {$track in $used} {
        continue
      }
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used [expr {$best - 48}] $best [expr {$best + 48}]
    set position [expr {$best / double($dbu)}]
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0.096 $position] -pin_size {0.192 0.024} }
      east  { place_pin -pin_name $port -layer M4 -location [list [expr {$width - 0.096}] $position] -pin_size {0.192 0.024} }
      south { place_pin -pin_name $port -layer M5 -location [list $position 0.096] -pin_size {0.024 0.192} }
      north { place_pin -pin_name $port -layer M5 -location [list $position [expr {$height - 0.096}]] -pin_size {0.024 0.192} }
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# West: pixel stream
# ----------------------------------------------------------------------------

# The pixel pins face the write-data pins of the macros, where the row
# buffers take the beats.
set pixel_ports [concat pixel_valid pixel_last [bus_ports $block pixel_data*] pixel_ready]
spread_pins $block $pixel_ports west [expr {$macro_bottom + 39.2}] [expr {$macro_bottom + 75.8}]

# ----------------------------------------------------------------------------
# South: stage samples, clock and reset
# ----------------------------------------------------------------------------

# The clock enters at the boundary of groups 1 and 2, above the sequencer
# and the phase tracker that take the stage samples.
set centre [lindex [dict get $pair_x 1] 1]
set stage_bits [bus_ports $block stage_position*]
set south_ports [concat [lrange $stage_bits 0 15] rst_n clk stage_valid [lrange $stage_bits 16 end]]
spread_pins $block $south_ports south [expr {$centre - 10.5}] [expr {$centre + 10.5}]

# ----------------------------------------------------------------------------
# East: entry rows, below the keep-out
# ----------------------------------------------------------------------------

# Bits run in group order from the south edge up to the macro band, beside
# the port registers.
set entry_ports [concat entry_valid [bus_ports $block entry_segment*] [bus_ports $block entry_row*]]
spread_pins $block $entry_ports east 0.5 [expr {$macro_bottom - 0.5}]

# ----------------------------------------------------------------------------
# North: ring and scan, west of the keep-out
# ----------------------------------------------------------------------------

set ring_ports {ring_clk ring_rst_n ring_shift ring_capture ring_update ring_in ring_out}
set scan_ports [list scan_en]
foreach scan_in [bus_ports $block scan_in*] scan_out [bus_ports $block scan_out*] {
  lappend scan_ports $scan_in $scan_out
}
set north_ports [concat [lrange $scan_ports 0 16] $ring_ports [lrange $scan_ports 17 end]]
spread_pins $block $north_ports north 2.0 [expr {$keepout_west - 2.0}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: [$bterm getName] has no edge"
  }
}
