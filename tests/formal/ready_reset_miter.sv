// ============================================================================
// ready_reset_miter.sv    RTL against a ready register that ignores reset
// ============================================================================

// Read with read_verilog -formal, after the units have been flattened and
// their registers exposed as ports.

module ready_reset_miter #(
  parameter RESET_EDGES = 4
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // --------------------------------------------------------------------------
  // Free inputs, the same for both units
  // --------------------------------------------------------------------------

  // Scan shift is held off, as in sign-off's mutant check.
  wire scan_en = 1'b0;

  (* anyseq *) wire           reset_n;
  (* anyseq *) wire           request;
  (* anyseq *) wire [704:5]   hold_fields;
  (* anyseq *) wire [3:1]     hold_clears;
  (* anyseq *) wire           sample_seen;
  (* anyseq *) wire [19:0]    sample_row;
  (* anyseq *) wire           pixel_valid;
  (* anyseq *) wire [63:0]    pixel_data;
  (* anyseq *) wire           pixel_last;
  (* anyseq *) wire           underflow_found;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  wire           rtl_pixel_ready, mutant_pixel_ready;
  wire           rtl_acknowledge, mutant_acknowledge;
  wire           rtl_reload_request, mutant_reload_request;
  wire           rtl_enable, mutant_enable;
  wire [19:0]    rtl_image_rows, mutant_image_rows;
  wire [18:0]    rtl_slope, mutant_slope;
  wire [511:0]   rtl_dither, mutant_dither;
  wire [7:0]     rtl_segment_threshold, mutant_segment_threshold;
  wire           rtl_control_copy, mutant_control_copy;
  wire           rtl_exposure_start, mutant_exposure_start;
  wire [2:0]     rtl_flag_clears, mutant_flag_clears;
  wire           rtl_shift_start, mutant_shift_start;
  wire [19:0]    rtl_next_row, mutant_next_row;
  wire           rtl_reading, mutant_reading;
  wire           rtl_first_segment, mutant_first_segment;
  wire           rtl_check_valid, mutant_check_valid;
  wire           rtl_level_valid, mutant_level_valid;
  wire           rtl_entry_load, mutant_entry_load;
  wire [3:0]     rtl_entry_segment, mutant_entry_segment;
  wire [19:0]    rtl_rows_written, mutant_rows_written;
  wire           rtl_write_even, mutant_write_even;
  wire           rtl_write_odd, mutant_write_odd;
  wire [7:0]     rtl_even_address, mutant_even_address;
  wire [7:0]     rtl_odd_address, mutant_odd_address;
  wire [511:0]   rtl_even_row, mutant_even_row;
  wire [511:0]   rtl_odd_row, mutant_odd_row;
  wire           rtl_even_loaded, mutant_even_loaded;
  wire           rtl_odd_loaded, mutant_odd_loaded;
  wire           rtl_underflow, mutant_underflow;
  wire           rtl_overrun, mutant_overrun;
  wire           rtl_framing, mutant_framing;
  wire [4:0]     rtl_timer, mutant_timer;
  wire [19:0]    rtl_last_row, mutant_last_row;
  wire [20:0]    rtl_write_room, mutant_write_room;
  wire           rtl_data_valid, mutant_data_valid;
  wire           rtl_product_valid, mutant_product_valid;
  wire           rtl_underflow_product, mutant_underflow_product;
  wire           rtl_underflow_level, mutant_underflow_level;
  wire [3:0]     rtl_check_segment, mutant_check_segment;
  wire [3:0]     rtl_data_segment, mutant_data_segment;
  wire [3:0]     rtl_product_segment, mutant_product_segment;
  wire [3:0]     rtl_level_segment, mutant_level_segment;
  wire [1:0]     rtl_copy_state, mutant_copy_state;
  wire           rtl_reload_due, mutant_reload_due;
  wire [127:0]   rtl_thresholds, mutant_thresholds;
  wire           rtl_first_stage, mutant_first_stage;
  wire           rtl_request_seen, mutant_request_seen;
  wire           rtl_control_open, mutant_control_open;
  wire           rtl_window_open, mutant_window_open;
  wire           rtl_dose_open, mutant_dose_open;
  wire           rtl_ready_register, mutant_ready_register;
  wire           rtl_port_valid, mutant_port_valid;
  wire           rtl_port_last, mutant_port_last;
  wire [63:0]    rtl_port_data, mutant_port_data;
  wire [2:0]     rtl_beat_count, mutant_beat_count;
  wire           rtl_fill_odd, mutant_fill_odd;
  wire [19:0]    rtl_rows_remaining, mutant_rows_remaining;
  wire [7:0]     rtl_even_open, mutant_even_open;
  wire [7:0]     rtl_odd_open, mutant_odd_open;

  control_unit rtl (
    .clk                                             (clk),
    .scan_en                                         (scan_en),
    .reset_n                                         (reset_n),
    .request                                         (request),
    .hold_fields                                     (hold_fields),
    .hold_clears                                     (hold_clears),
    .sample_seen                                     (sample_seen),
    .sample_row                                      (sample_row),
    .pixel_valid                                     (pixel_valid),
    .pixel_data                                      (pixel_data),
    .pixel_last                                      (pixel_last),
    .underflow_found                                 (underflow_found),
    .pixel_ready                                     (rtl_pixel_ready),
    .acknowledge                                     (rtl_acknowledge),
    .reload_request                                  (rtl_reload_request),
    .enable                                          (rtl_enable),
    .image_rows                                      (rtl_image_rows),
    .slope                                           (rtl_slope),
    .dither                                          (rtl_dither),
    .segment_threshold                               (rtl_segment_threshold),
    .control_copy                                    (rtl_control_copy),
    .exposure_start                                  (rtl_exposure_start),
    .flag_clears                                     (rtl_flag_clears),
    .shift_start                                     (rtl_shift_start),
    .next_row                                        (rtl_next_row),
    .reading                                         (rtl_reading),
    .first_segment                                   (rtl_first_segment),
    .check_valid                                     (rtl_check_valid),
    .level_valid                                     (rtl_level_valid),
    .entry_load                                      (rtl_entry_load),
    .entry_segment                                   (rtl_entry_segment),
    .rows_written                                    (rtl_rows_written),
    .write_even                                      (rtl_write_even),
    .write_odd                                       (rtl_write_odd),
    .even_address                                    (rtl_even_address),
    .odd_address                                     (rtl_odd_address),
    .even_row                                        (rtl_even_row),
    .odd_row                                         (rtl_odd_row),
    .even_loaded                                     (rtl_even_loaded),
    .odd_loaded                                      (rtl_odd_loaded),
    .underflow                                       (rtl_underflow),
    .overrun                                         (rtl_overrun),
    .framing                                         (rtl_framing),
    .\u_sequencer.shift_timer                        (rtl_timer),
    .\u_sequencer.last_row                           (rtl_last_row),
    .\u_sequencer.write_room                         (rtl_write_room),
    .\u_sequencer.data_valid                         (rtl_data_valid),
    .\u_sequencer.product_valid                      (rtl_product_valid),
    .\u_sequencer.underflow_product                  (rtl_underflow_product),
    .\u_sequencer.underflow_level                    (rtl_underflow_level),
    .\u_sequencer.check_segment                      (rtl_check_segment),
    .\u_sequencer.data_segment                       (rtl_data_segment),
    .\u_sequencer.product_segment                    (rtl_product_segment),
    .\u_sequencer.level_segment                      (rtl_level_segment),
    .\u_config.copy_state                            (rtl_copy_state),
    .\u_config.reload_due                            (rtl_reload_due),
    .\u_config.thresholds                            (rtl_thresholds),
    .\u_config.u_request_sync.first_stage            (rtl_first_stage),
    .\u_config.u_request_sync.data_out               (rtl_request_seen),
    .\u_config.u_control_gate.gate.open              (rtl_control_open),
    .\u_config.u_window_gate.gate.open               (rtl_window_open),
    .\u_config.u_dose_gate.gate.open                 (rtl_dose_open),
    .\u_assembler.ready_register                     (rtl_ready_register),
    .\u_assembler.port_valid                         (rtl_port_valid),
    .\u_assembler.port_last                          (rtl_port_last),
    .\u_assembler.port_data                          (rtl_port_data),
    .\u_assembler.beat_count                         (rtl_beat_count),
    .\u_assembler.fill_odd                           (rtl_fill_odd),
    .\u_assembler.rows_remaining                     (rtl_rows_remaining),
    .\u_assembler.gen_beat[0].u_even_gate.gate.open  (rtl_even_open[0]),
    .\u_assembler.gen_beat[0].u_odd_gate.gate.open   (rtl_odd_open[0]),
    .\u_assembler.gen_beat[1].u_even_gate.gate.open  (rtl_even_open[1]),
    .\u_assembler.gen_beat[1].u_odd_gate.gate.open   (rtl_odd_open[1]),
    .\u_assembler.gen_beat[2].u_even_gate.gate.open  (rtl_even_open[2]),
    .\u_assembler.gen_beat[2].u_odd_gate.gate.open   (rtl_odd_open[2]),
    .\u_assembler.gen_beat[3].u_even_gate.gate.open  (rtl_even_open[3]),
    .\u_assembler.gen_beat[3].u_odd_gate.gate.open   (rtl_odd_open[3]),
    .\u_assembler.gen_beat[4].u_even_gate.gate.open  (rtl_even_open[4]),
    .\u_assembler.gen_beat[4].u_odd_gate.gate.open   (rtl_odd_open[4]),
    .\u_assembler.gen_beat[5].u_even_gate.gate.open  (rtl_even_open[5]),
    .\u_assembler.gen_beat[5].u_odd_gate.gate.open   (rtl_odd_open[5]),
    .\u_assembler.gen_beat[6].u_even_gate.gate.open  (rtl_even_open[6]),
    .\u_assembler.gen_beat[6].u_odd_gate.gate.open   (rtl_odd_open[6]),
    .\u_assembler.gen_beat[7].u_even_gate.gate.open  (rtl_even_open[7]),
    .\u_assembler.gen_beat[7].u_odd_gate.gate.open   (rtl_odd_open[7])
  );

  control_unit_mutant mutant (
    .clk                                             (clk),
    .scan_en                                         (scan_en),
    .reset_n                                         (reset_n),
    .request                                         (request),
    .hold_fields                                     (hold_fields),
    .hold_clears                                     (hold_clears),
    .sample_seen                                     (sample_seen),
    .sample_row                                      (sample_row),
    .pixel_valid                                     (pixel_valid),
    .pixel_data                                      (pixel_data),
    .pixel_last                                      (pixel_last),
    .underflow_found                                 (underflow_found),
    .pixel_ready                                     (mutant_pixel_ready),
    .acknowledge                                     (mutant_acknowledge),
    .reload_request                                  (mutant_reload_request),
    .enable                                          (mutant_enable),
    .image_rows                                      (mutant_image_rows),
    .slope                                           (mutant_slope),
    .dither                                          (mutant_dither),
    .segment_threshold                               (mutant_segment_threshold),
    .control_copy                                    (mutant_control_copy),
    .exposure_start                                  (mutant_exposure_start),
    .flag_clears                                     (mutant_flag_clears),
    .shift_start                                     (mutant_shift_start),
    .next_row                                        (mutant_next_row),
    .reading                                         (mutant_reading),
    .first_segment                                   (mutant_first_segment),
    .check_valid                                     (mutant_check_valid),
    .level_valid                                     (mutant_level_valid),
    .entry_load                                      (mutant_entry_load),
    .entry_segment                                   (mutant_entry_segment),
    .rows_written                                    (mutant_rows_written),
    .write_even                                      (mutant_write_even),
    .write_odd                                       (mutant_write_odd),
    .even_address                                    (mutant_even_address),
    .odd_address                                     (mutant_odd_address),
    .even_row                                        (mutant_even_row),
    .odd_row                                         (mutant_odd_row),
    .even_loaded                                     (mutant_even_loaded),
    .odd_loaded                                      (mutant_odd_loaded),
    .underflow                                       (mutant_underflow),
    .overrun                                         (mutant_overrun),
    .framing                                         (mutant_framing),
    .\u_sequencer.shift_timer                        (mutant_timer),
    .\u_sequencer.last_row                           (mutant_last_row),
    .\u_sequencer.write_room                         (mutant_write_room),
    .\u_sequencer.data_valid                         (mutant_data_valid),
    .\u_sequencer.product_valid                      (mutant_product_valid),
    .\u_sequencer.underflow_product                  (mutant_underflow_product),
    .\u_sequencer.underflow_level                    (mutant_underflow_level),
    .\u_sequencer.check_segment                      (mutant_check_segment),
    .\u_sequencer.data_segment                       (mutant_data_segment),
    .\u_sequencer.product_segment                    (mutant_product_segment),
    .\u_sequencer.level_segment                      (mutant_level_segment),
    .\u_config.copy_state                            (mutant_copy_state),
    .\u_config.reload_due                            (mutant_reload_due),
    .\u_config.thresholds                            (mutant_thresholds),
    .\u_config.u_request_sync.first_stage            (mutant_first_stage),
    .\u_config.u_request_sync.data_out               (mutant_request_seen),
    .\u_config.u_control_gate.gate.open              (mutant_control_open),
    .\u_config.u_window_gate.gate.open               (mutant_window_open),
    .\u_config.u_dose_gate.gate.open                 (mutant_dose_open),
    .\u_assembler.ready_register                     (mutant_ready_register),
    .\u_assembler.port_valid                         (mutant_port_valid),
    .\u_assembler.port_last                          (mutant_port_last),
    .\u_assembler.port_data                          (mutant_port_data),
    .\u_assembler.beat_count                         (mutant_beat_count),
    .\u_assembler.fill_odd                           (mutant_fill_odd),
    .\u_assembler.rows_remaining                     (mutant_rows_remaining),
    .\u_assembler.gen_beat[0].u_even_gate.gate.open  (mutant_even_open[0]),
    .\u_assembler.gen_beat[0].u_odd_gate.gate.open   (mutant_odd_open[0]),
    .\u_assembler.gen_beat[1].u_even_gate.gate.open  (mutant_even_open[1]),
    .\u_assembler.gen_beat[1].u_odd_gate.gate.open   (mutant_odd_open[1]),
    .\u_assembler.gen_beat[2].u_even_gate.gate.open  (mutant_even_open[2]),
    .\u_assembler.gen_beat[2].u_odd_gate.gate.open   (mutant_odd_open[2]),
    .\u_assembler.gen_beat[3].u_even_gate.gate.open  (mutant_even_open[3]),
    .\u_assembler.gen_beat[3].u_odd_gate.gate.open   (mutant_odd_open[3]),
    .\u_assembler.gen_beat[4].u_even_gate.gate.open  (mutant_even_open[4]),
    .\u_assembler.gen_beat[4].u_odd_gate.gate.open   (mutant_odd_open[4]),
    .\u_assembler.gen_beat[5].u_even_gate.gate.open  (mutant_even_open[5]),
    .\u_assembler.gen_beat[5].u_odd_gate.gate.open   (mutant_odd_open[5]),
    .\u_assembler.gen_beat[6].u_even_gate.gate.open  (mutant_even_open[6]),
    .\u_assembler.gen_beat[6].u_odd_gate.gate.open   (mutant_odd_open[6]),
    .\u_assembler.gen_beat[7].u_even_gate.gate.open  (mutant_even_open[7]),
    .\u_assembler.gen_beat[7].u_odd_gate.gate.open   (mutant_odd_open[7])
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // A reset seen at one edge of clk must be seen at RESET_EDGES edges. A
  // pulse between two edges is not counted, because no register samples it.
  reg [2:0] reset_count = 3'd0;

  always @(posedge clk) begin
    if (reset_n) begin
      reset_count <= 3'd0;
    end else if (reset_count != 3'd7) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs and registers
  // --------------------------------------------------------------------------

  wire outputs_agree =
    rtl_pixel_ready       == mutant_pixel_ready &&
    rtl_acknowledge       == mutant_acknowledge &&
    rtl_reload_request    == mutant_reload_request &&
    rtl_enable            == mutant_enable &&
    rtl_image_rows        == mutant_image_rows &&
    rtl_slope             == mutant_slope &&
    rtl_dither            == mutant_dither &&
    rtl_segment_threshold == mutant_segment_threshold &&
    rtl_control_copy      == mutant_control_copy &&
    rtl_exposure_start    == mutant_exposure_start &&
    rtl_flag_clears       == mutant_flag_clears &&
    rtl_shift_start       == mutant_shift_start &&
    rtl_next_row          == mutant_next_row &&
    rtl_reading           == mutant_reading &&
    rtl_first_segment     == mutant_first_segment &&
    rtl_check_valid       == mutant_check_valid &&
    rtl_level_valid       == mutant_level_valid &&
    rtl_entry_load        == mutant_entry_load &&
    rtl_entry_segment     == mutant_entry_segment &&
    rtl_rows_written      == mutant_rows_written &&
    rtl_write_even        == mutant_write_even &&
    rtl_write_odd         == mutant_write_odd &&
    rtl_even_address      == mutant_even_address &&
    rtl_odd_address       == mutant_odd_address &&
    rtl_even_row          == mutant_even_row &&
    rtl_odd_row           == mutant_odd_row &&
    rtl_even_loaded       == mutant_even_loaded &&
    rtl_odd_loaded        == mutant_odd_loaded &&
    rtl_underflow         == mutant_underflow &&
    rtl_overrun           == mutant_overrun &&
    rtl_framing           == mutant_framing;

  wire registers_agree =
    rtl_timer             == mutant_timer &&
    rtl_last_row          == mutant_last_row &&
    rtl_write_room        == mutant_write_room &&
    rtl_data_valid        == mutant_data_valid &&
    rtl_product_valid     == mutant_product_valid &&
    rtl_underflow_product == mutant_underflow_product &&
    rtl_underflow_level   == mutant_underflow_level &&
    rtl_check_segment     == mutant_check_segment &&
    rtl_data_segment      == mutant_data_segment &&
    rtl_product_segment   == mutant_product_segment &&
    rtl_level_segment     == mutant_level_segment &&
    rtl_copy_state        == mutant_copy_state &&
    rtl_reload_due        == mutant_reload_due &&
    rtl_thresholds        == mutant_thresholds &&
    rtl_first_stage       == mutant_first_stage &&
    rtl_request_seen      == mutant_request_seen &&
    rtl_control_open      == mutant_control_open &&
    rtl_window_open       == mutant_window_open &&
    rtl_dose_open         == mutant_dose_open &&
    rtl_port_valid        == mutant_port_valid &&
    rtl_port_last         == mutant_port_last &&
    rtl_port_data         == mutant_port_data &&
    rtl_beat_count        == mutant_beat_count &&
    rtl_fill_odd          == mutant_fill_odd &&
    rtl_rows_remaining    == mutant_rows_remaining &&
    rtl_even_open         == mutant_even_open &&
    rtl_odd_open          == mutant_odd_open;

  // The mutant loads ready_next at the first reset edge, which can be 1. By
  // the second edge enable and control_copy are cleared, so both load 0.
  wire ready_agree =
    rtl_ready_register == mutant_ready_register ||
    (reset_count == 3'd1 && !rtl_ready_register);

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // Both units start from one arbitrary state, as at power-up.
  reg first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @(*) begin
    if (first_step) begin
      assume (rtl_ready_register == mutant_ready_register && registers_agree && outputs_agree);
    end
    if (reset_count != 3'd0 && reset_count < RESET_EDGES) begin
      assume (!reset_n);
    end
    assert (outputs_agree);
    assert (registers_agree && ready_agree);
  end

endmodule
