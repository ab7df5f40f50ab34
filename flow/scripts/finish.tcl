# ============================================================================
# finish.tcl    Row fill, supply connection, final database and GDS
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
load_design 7_eco.odb

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------

# Decap cells take every gap they fit and fillers the rest. Their M1
# shapes stay inside the cell, clear of the routing, which starts on M2.
# A gap takes the flavour of its neighbours' implant, so each cell of the
# lists is offered in every flavour of the design.
set row_fill {}
foreach name [concat $decap_cells $filler_cells] {
  foreach vt {L SL R} {
    set master [regsub {_[A-Z]+$} $name _$vt]
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend row_fill $master
    }
  }
}
filler_placement $row_fill
global_connect
check_placement -verbose
source $flow_root/flow/scripts/cell_classes.tcl

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

source $flow_root/flow/scripts/stream.tcl
stream_gds $build/final.def $build/final.gds $build/stream
