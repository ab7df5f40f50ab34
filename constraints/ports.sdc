# ============================================================================
# ports.sdc    Port budgets of canoas_tdl by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which is the
# ideal clock edge before the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Buses are matched as name*, because OpenROAD's get_ports fails on
# name[*] (stoi) in a linked netlist.

# ----------------------------------------------------------------------------
# Pixel stream (west, clk)
# ----------------------------------------------------------------------------

set pixel_inputs [get_ports {pixel_valid pixel_data* pixel_last}]
set_input_delay {*}$core_clock -max 425 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 425 [get_ports pixel_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pixel_ready]

# ----------------------------------------------------------------------------
# Stage position (south, clk)
# ----------------------------------------------------------------------------

set stage_inputs [get_ports {stage_valid stage_position*}]
set_input_delay {*}$core_clock -max 515 $stage_inputs
set_input_delay {*}$core_clock -min 0 $stage_inputs

# ----------------------------------------------------------------------------
# Entry rows (east, clk)
# ----------------------------------------------------------------------------

set entry_outputs [get_ports {entry_valid entry_segment* entry_row*}]
set_output_delay {*}$core_clock -max 375 $entry_outputs
set_output_delay {*}$core_clock -min 0 $entry_outputs

# ----------------------------------------------------------------------------
# Configuration ring (north, ring_clk)
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_shift ring_capture ring_update ring_in}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# ----------------------------------------------------------------------------
# Scan (north)
# ----------------------------------------------------------------------------

# The ring_clk registers take the highest chains (13 to 15) and the clk
# registers the others, so each scan port is timed against its chain's
# clock. The tester drives and samples at half the clock period.
set ring_chains {13 14 15}
set core_budget [expr {[get_property [get_clocks clk] period] / 2}]
set ring_budget [expr {[get_property [get_clocks ring_clk] period] / 2}]

set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs scan_in[$chain]
    lappend ring_scan_outputs scan_out[$chain]
  } else {
    lappend core_scan_inputs scan_in[$chain]
    lappend core_scan_outputs scan_out[$chain]
  }
}

set_input_delay {*}$core_clock -max $core_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max $ring_budget [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]

# scan_en changes only between shift and capture, many tester cycles apart,
# so it is timed with no outside delay. Only the flow times it, because
# both sign-off modes hold it constant.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
