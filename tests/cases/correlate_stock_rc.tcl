# ============================================================================
# correlate_stock_rc.tcl    The kit's own layer RC in place of the fit
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
