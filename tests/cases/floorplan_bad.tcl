# ============================================================================
# floorplan_bad.tcl    Placed database with five floorplan faults
# ============================================================================

read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Odd macro of group 1 turned to MY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*gen_group\\\[1\\\]*odd*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

# pixel_valid moved to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm pixel_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set y [expr {[$die yMax] / 3}]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 192}] $y [$die xMax] [expr {$y + 24}]
}

# A buffer placed in the keep-out
foreach inst [$block getInsts] {
  if {[string match BUFx2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
    break
  }
}

# Spare clusters of the west quarter removed
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] < [$die xMax] / 4} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

write_db $::env(BUILD)/floorplan_bad.odb
