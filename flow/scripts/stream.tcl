# ============================================================================
# stream.tcl    GDS of a final DEF through KLayout
# ============================================================================

# The kit's .lyt names its LEF relative to a flow folder, and KLayout drops
# the vias with only a warning when that path fails. A run-time copy names
# this build's LEFs by absolute path instead.
proc stream_gds {def gds stream_dir} {
  global tech_lef cell_lefs macro_lefs cell_gds

  file mkdir $stream_dir
  set platform_lyt [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
  set lyt [read $platform_lyt]
  close $platform_lyt

  set lef_files ""
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_files "<lef-files>[file normalize $lef]</lef-files>"
  }
  if {![regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_files lyt]} {
    error "stream.tcl: no lef-files entry in the kit's asap7.lyt"
  }
  set run_lyt [open $stream_dir/asap7.lyt w]
  puts -nonewline $run_lyt $lyt
  close $run_lyt

  # The fakeram macros have no layout in the kit and stream as empty
  # cells, which sign-off treats as black boxes.
  set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
  exec klayout -zz \
    -rd design_name=$::env(DESIGN) \
    -rd in_def=[file normalize $def] \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd layer_map= \
    -rd tech_file=[file normalize $stream_dir/asap7.lyt] \
    -rd out_file=[file normalize $gds] \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr
}
