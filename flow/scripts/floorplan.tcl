# ============================================================================
# floorplan.tcl    Outline, keep-out, macros, rows, taps and pins
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 1_synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core height is a whole number of row pairs, so the width of 1.5
# heights falls on the site grid as well. The margins keep the same ratio,
# so the die is 1.5:1 too, and leave the edge rails and pins inside the die.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set row_pair    0.54
set core_height [expr {round(sqrt(($cell_area + $macro_area) / $utilization / $aspect) / $row_pair) * $row_pair}]
set core_width  [expr {$aspect * $core_height}]
set margin_y    1.08
set margin_x    [expr {$aspect * $margin_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set core_west  $margin_x
set core_south $margin_y
set core_east  [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $::env(BUILD)/tech/tracks.tcl

odb::dbDoubleProperty_create $block synth_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Keep-out for the process and thermal monitor
# ----------------------------------------------------------------------------

# A square of one fifth of the core height at the north-east corner of the
# core, carried out over the margin to the die corner. It then also holds
# the square of one fifth of the die height.
set keepout [expr {ceil($core_height * $::env(FLOORPLAN_KEEPOUT) / 0.27 - 1e-9) * 0.27}]
set keepout_west  [expr {$core_east - $keepout}]
set keepout_south [expr {$core_north - $keepout}]
set keepout_box [lmap value [list $keepout_west $keepout_south $die_width $die_height] {expr {round($value * $dbu)}}]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# ----------------------------------------------------------------------------
# Macros, rows and taps
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/macros.tcl

# Rows stop 2 um short of every macro. The backs of neighbouring pairs
# abut, so no sliver of rows is left between them.
cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows ignores placement blockages, so rows are shortened here to stop
# 2 um short of the keep-out as well. Their rails then stay clear of its
# M1 and M2 obstructions.
set row_limit_x [expr {round(($keepout_west - $halo) * $dbu)}]
set row_limit_y [expr {round(($keepout_south - $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_limit_x - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Pins, scan flops and checkpoint
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/pins.tcl
source $::env(FLOW_ROOT)/flow/scripts/scan_swap.tcl

write_db $::env(BUILD)/2_floorplan.odb
