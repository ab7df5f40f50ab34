// ============================================================================
// port_gate_unit.sv    Core reset synchronizer and the ports it gates
// ============================================================================

module port_gate_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pixel_valid,
  input  logic [63:0]  pixel_data,
  input  logic         pixel_last,
  input  logic         enable,
  input  logic         control_copy,
  input  logic         exposure_start,
  input  logic         hold_enable,
  input  logic [19:0]  hold_image_rows,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic         entry_load,
  input  logic [3:0]   load_segment,
  input  logic [127:0] entry_bits,
  output logic         core_reset_n,
  output logic         pixel_ready,
  output logic         entry_valid,
  output logic [3:0]   entry_segment,
  output logic [127:0] entry_row
);

  logic core_port_gate_n;
  logic entry_valid_register;

  tdl_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_n     (core_reset_n),
    .port_gate_n (core_port_gate_n)
  );

  tdl_row_assembler u_assembler (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_last      (pixel_last),
    .pixel_ready     (pixel_ready),
    .port_gate_n     (core_port_gate_n),
    .enable          (enable),
    .control_copy    (control_copy),
    .exposure_start  (exposure_start),
    .hold_enable     (hold_enable),
    .hold_image_rows (hold_image_rows),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .even_row        (),
    .odd_row         (),
    .even_loaded     (),
    .odd_loaded      (),
    .framing_error   ()
  );

  // Entry-row port registers, taken from the top level by the proof script
  `include "entry_port.svh"

endmodule
