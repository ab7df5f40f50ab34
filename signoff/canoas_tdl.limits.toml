# Canoas-TDL sign-off limits, from the specification (statement of work,
# sections Targets and Function). Only what the specification fixes is here.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 cell instances; ceiling twice that estimate.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with this power for each SRAM macro.
[power]
macro_mw.fakeram_256x128 = 3.5

# Clocks: core 1.0625 GHz and ring 100 MHz in func; scan shift 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets: external delays at the block edge, in func mode.
[[timing.port]]
name = "pixel_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "stage_*"
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "entry_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 5.0

[[timing.port]]
name = ["ring_shift", "ring_capture", "ring_update", "ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one shift (one row in, 16 entry rows out) every 20 core cycles.
[[goal]]
figure = "bench_shift_cycles"
max = 20

# Latency from a stage-position sample to the first entry row that uses it.
[[goal]]
figure = "bench_sample_latency_cycles"
max = 9

# Outline fixed at RTL freeze: 1.5:1 at 52% starting utilization gave a die
# of 223.56 x 149.04 um.
[[goal]]
figure = "die_area_um2"
max = 33320
