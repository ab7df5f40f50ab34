{
  "top": "canoas_tdl",
  "files": [
    "rtl/tdl_sram_256x128.sv",
    "rtl/tdl_clock_gate.sv",
    "rtl/tdl_sync.sv",
    "rtl/tdl_reset_sync.sv",
    "rtl/tdl_config_ring.sv",
    "rtl/tdl_config_core.sv",
    "rtl/tdl_phase_tracker.sv",
    "rtl/tdl_sequencer.sv",
    "rtl/tdl_row_assembler.sv",
    "rtl/tdl_skew_buffer.sv",
    "rtl/tdl_blend_lane.sv",
    "rtl/tdl_dose_mapper.sv",
    "rtl/tdl_column_group.sv",
    "rtl/canoas_tdl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "canoas_tdl_tb",
    "files": ["tb/canoas_tdl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pixel_gaps",
      "+test=start_row",
      "+test=stage_motion",
      "+test=ring",
      "+test=config_rate",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/canoas_tdl_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/clocks.sdc", "constraints/ports.sdc"]},
  "goal": {"figure": "bench_shift_cycles", "claimed": 20},
  "lineage": {"kind": "own", "documents": []}
}
