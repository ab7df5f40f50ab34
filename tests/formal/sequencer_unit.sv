// ============================================================================
// sequencer_unit.sv    Sequencer and configuration copy, wired as in the top
// ============================================================================

module sequencer_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [704:5] hold_fields,
  input  logic [3:1]   hold_clears,
  input  logic         sample_seen,
  input  logic [19:0]  sample_row,
  input  logic         even_loaded,
  input  logic         odd_loaded,
  input  logic         underflow_found,
  input  logic         framing_error,
  output logic         acknowledge,
  output logic         reload_request,
  output logic         enable,
  output logic [19:0]  image_rows,
  output logic [18:0]  slope,
  output logic [511:0] dither,
  output logic [7:0]   segment_threshold,
  output logic         control_copy,
  output logic         exposure_start,
  output logic [2:0]   flag_clears,
  output logic         shift_start,
  output logic [19:0]  next_row,
  output logic         reading,
  output logic         first_segment,
  output logic         check_valid,
  output logic         level_valid,
  output logic         entry_load,
  output logic [3:0]   entry_segment,
  output logic [19:0]  rows_written,
  output logic         write_even,
  output logic         write_odd,
  output logic [7:0]   even_address,
  output logic [7:0]   odd_address,
  output logic         underflow,
  output logic         overrun,
  output logic         framing
);

  logic       shift_idle;
  logic [3:0] product_segment;

  tdl_config_core u_config (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .acknowledge       (acknowledge),
    .reload_request    (reload_request),
    .hold_fields       (hold_fields),
    .hold_clears       (hold_clears),
    .shift_idle        (shift_idle),
    .threshold_segment (product_segment),
    .enable            (enable),
    .image_rows        (image_rows),
    .slope             (slope),
    .dither            (dither),
    .segment_threshold (segment_threshold),
    .control_copy      (control_copy),
    .exposure_start    (exposure_start),
    .flag_clears       (flag_clears)
  );

  tdl_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .enable          (enable),
    .exposure_start  (exposure_start),
    .hold_start_row  (hold_fields[25:6]),
    .sample_seen     (sample_seen),
    .sample_row      (sample_row),
    .even_loaded     (even_loaded),
    .odd_loaded      (odd_loaded),
    .underflow_found (underflow_found),
    .framing_error   (framing_error),
    .flag_clears     (flag_clears),
    .shift_start     (shift_start),
    .next_row        (next_row),
    .shift_idle      (shift_idle),
    .reading         (reading),
    .first_segment   (first_segment),
    .check_valid     (check_valid),
    .product_segment (product_segment),
    .level_valid     (level_valid),
    .entry_load      (entry_load),
    .entry_segment   (entry_segment),
    .rows_written    (rows_written),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .even_address    (even_address),
    .odd_address     (odd_address),
    .underflow       (underflow),
    .overrun         (overrun),
    .framing         (framing)
  );

endmodule
