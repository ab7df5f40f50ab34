# ============================================================================
# blank_row.tcl    Whole-row blanking on underflow, on spare cells
# ============================================================================

# Sourced by flow/scripts/eco_spare.tcl. In each group the D pin of
# blank_product moves from blank to blank OR underflow_found, built from a
# spare NOR2 and inverter beside the register. underflow_found is the OR4
# of the four groups' underflow registers that feeds the sequencer, and it
# reaches the groups through a spare buffer.
set eco_changed_signals {}
set underflow_any [find_net u_sequencer.underflow_found]

# The OR4 as the base synthesized it
set or4_inputs {}
foreach iterm [[[$underflow_any getFirstOutput] getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend or4_inputs [plain_name [$iterm getNet]]
  }
}
set underflow_registers {}
foreach group {0 1 2 3} {
  lappend underflow_registers "gen_group\[$group\].u_group.u_buffer.underflow"
}
if {[lsort $or4_inputs] ne [lsort $underflow_registers]} {
  error "blank_row.tcl: underflow_found is the OR of {$or4_inputs}, not of the four underflow registers"
}

# A spare BUFx4f beside the OR4 drives the branch to the four groups,
# because the OR4x1 alone would see about 200 um of wire.
lassign [[[$underflow_any getFirstOutput] getInst] getLocation] x y
set buffer [nearest_spare BUFx4f_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set row_underflow [eco_net eco_row_underflow]
connect_pin $buffer A $underflow_any
connect_pin $buffer Y $row_underflow

foreach group {0 1 2 3} {
  set register [find_inst "gen_group\[$group\].u_group.blank_product\$"]
  set blank [[$register findITerm D] getNet]
  lassign [$register getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]

  set nor [nearest_spare NOR2xp33_ASAP7_75t_L $x $y]
  set inverter [nearest_spare INVx1_ASAP7_75t_L $x $y]
  set nor_net [eco_net eco_blank_row_${group}_n]
  set or_net [eco_net eco_blank_row_$group]

  connect_pin $nor A $blank
  connect_pin $nor B $row_underflow
  connect_pin $nor Y $nor_net
  connect_pin $inverter A $nor_net
  connect_pin $inverter Y $or_net
  connect_pin $register D $or_net

  lappend eco_changed_signals "gen_group\[$group\].u_group.blank_product" "gen_group\[$group\].u_group.u_dose.blank"
}
