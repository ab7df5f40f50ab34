# ============================================================================
# clock_slew_tight.sdc    Clock-path slew limit far below the tree's
# ============================================================================

# Read after the project's SDC, so that the clock-slew check must fail.
set_max_transition -clock_path 10 [all_clocks]
