# ============================================================================
# clocks.sdc    Clocks, modes, derates and crossings of canoas_tdl
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off reads this file once in each mode (func, shift). The flow reads
# it with no mode, which leaves scan_en free, so that placement and repair
# see the functional and the shift paths together.
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode flow
}
if {$timing_mode ni {func shift flow}} {
  error "clocks.sdc: unknown mode $timing_mode"
}

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------

# The functional period of clk is 833 ps (1.2 GHz). A sign-off run may set
# another through CORE_PERIOD_PS, a variable of the func mode
# (signoff/canoas_tdl.toml), as the run of the same layout at the 941 ps of
# the 1.0625 GHz grade does. The flow always builds at 833 ps.
if {[info exists ::CORE_PERIOD_PS]} {
  set func_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set func_period $::env(CORE_PERIOD_PS)
} else {
  set func_period 833
}
if {![string is double -strict $func_period] || $func_period <= 0} {
  error "clocks.sdc: CORE_PERIOD_PS is not a period in ps: $func_period"
}
set core_period [expr {$timing_mode eq "shift" ? 10000 : $func_period}]
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock-path slew: the clock pins may take 60 ps at TT, and the whole tree
# is held to that at every corner.
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------------
# Scan enable by mode
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
  # Functional mode: the scan muxes and clock-gate test enables are off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  # Shift mode: every register shifts and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, which every corner reads, so its delays
# carry 10% each way in place of the 5% of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing is bounded by one core period
# without clock latency, and has no hold check, because its receiver is a
# two-stage synchronizer or a register that the synchronized request
# qualifies.

# Ring to core: the update request and the holding register that the core
# copies once the request is synchronized.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Ring to core: no hold check, as the copy waits for the synchronized request.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge and the sticky error flags, one
# synchronizer a bit.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# Core to ring: no hold check into the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n reach only the asynchronous clears of their reset
# synchronizers. Assertion is bounded by one period of the domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n: release is synchronized, so the pin has no removal check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n: assertion within one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# ring_rst_n: release is synchronized, so the pin has no removal check.
set_false_path -hold -from [get_ports ring_rst_n]
