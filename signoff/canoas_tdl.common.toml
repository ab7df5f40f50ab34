# ============================================================================
# canoas_tdl.common.toml    Modes, ports and crossings of every build
# ============================================================================

# Shared by the block (canoas_tdl.toml) and the release 1.4 ECO
# (canoas_tdl_eco.toml, run at its own commit).
# The functional period comes from the including file's core_period_ps.

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clocks.sdc", "constraints/ports.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/clocks.sdc", "constraints/ports.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's func-mode budgets
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets, so that no port is left free.
[[timing.port]]
name      = "pixel_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "stage_*"
modes     = ["shift"]
input_ns  = [0.0, 0.515]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "entry_*"
modes     = ["shift"]
output_ns = [0.0, 0.375]
load_ff   = 5.0

[[timing.port]]
name      = ["ring_shift", "ring_capture", "ring_update", "ring_in", "ring_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Clock and reset pins have the same driver as the data pins.
[[timing.port]]
name      = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver    = "BUFx4_ASAP7_75t_L"

# Scan ports: the tester drives and samples at half the period of the
# chain's clock (ports.sdc), which is 416.5 ps for the clk chains in func.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets of the pins; tdl_reset_sync in each domain asserts and releases the reset of every register and clock-gate enable at edges of its own clock, and only its second chain in the clk domain, cleared at once by rst_n, gates pixel_ready and entry_valid and clears the entry_row and entry_segment data"

[[crossing]]
scheme = "synchroniser"
from   = ["request", "acknowledge", "reload_request", "u_ring.core_underflow", "overrun", "framing"]
reason = "four-phase update handshake, reload request and sticky error flags, one tdl_sync a bit"

[[crossing]]
scheme = "qualified"
from   = ["hold_fields", "hold_clears", "u_assembler.hold_enable"]
reason = "ring holding register, stable while the request is up and copied by the core once the synchronized request is seen"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched into 16 chains after global placement, then reordered by clock leaf after the clock tree"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench runs every test at the period of design.json, 941 ps, because
# its reset_ring scenario needs a shift longer than two ring cycles, which
# 20 cycles of 833 ps are not. The power workload runs at the signed-off
# period, ahead of the bench's own period argument.
[power]
workload = "+test=workload +period_ns=$workload_period_ns"
