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

# The kit's .lyt names its LEF relative to a flow folder, and KLayout drops
# the vias with only a warning when that path fails. A run-time copy names
# this build's LEFs by absolute path instead.
set stream_dir $build/stream
file mkdir $stream_dir
set platform_lyt [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set lyt [read $platform_lyt]
close $platform_lyt

set lef_files ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_files lyt]} {
  error "finish.tcl: no lef-files entry in the kit's asap7.lyt"
}
set run_lyt [open $stream_dir/asap7.lyt w]
puts -nonewline $run_lyt $lyt
close $run_lyt

# The fakeram macros have no layout in the kit and stream as empty cells,
# which sign-off treats as black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz \
  -rd design_name=$::env(DESIGN) \
  -rd in_def=[file normalize $build/final.def] \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=[file normalize $stream_dir/asap7.lyt] \
  -rd out_file=[file normalize $build/final.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr
