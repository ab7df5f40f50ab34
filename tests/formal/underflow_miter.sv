// ============================================================================
// underflow_miter.sv    RTL against an underflow stage without reset
// ============================================================================

// Read with read_verilog -formal, after the units have been flattened and
// their registers exposed as ports.

module underflow_miter #(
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

  (* anyseq *) wire         reset_n;
  (* anyseq *) wire         request;
  (* anyseq *) wire [704:5] hold_fields;
  (* anyseq *) wire [3:1]   hold_clears;
  (* anyseq *) wire         sample_seen;
  (* anyseq *) wire [19:0]  sample_row;
  (* anyseq *) wire         even_loaded;
  (* anyseq *) wire         odd_loaded;
  (* anyseq *) wire         underflow_found;
  (* anyseq *) wire         framing_error;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  wire [15:0]  rtl_outputs,        mutant_outputs;
  wire [2:0]   rtl_flag_clears,    mutant_flag_clears;
  wire [19:0]  rtl_image_rows,     mutant_image_rows;
  wire [18:0]  rtl_slope,          mutant_slope;
  wire [511:0] rtl_dither,         mutant_dither;
  wire [7:0]   rtl_threshold,      mutant_threshold;
  wire [19:0]  rtl_next_row,       mutant_next_row;
  wire [3:0]   rtl_entry_segment,  mutant_entry_segment;
  wire [19:0]  rtl_rows_written,   mutant_rows_written;
  wire [7:0]   rtl_even_address,   mutant_even_address;
  wire [7:0]   rtl_odd_address,    mutant_odd_address;
  wire [4:0]   rtl_timer,          mutant_timer;
  wire [19:0]  rtl_last_row,       mutant_last_row;
  wire [20:0]  rtl_write_room,     mutant_write_room;
  wire         rtl_data_valid,     mutant_data_valid;
  wire         rtl_product_valid,  mutant_product_valid;
  wire         rtl_underflow_product, mutant_underflow_product;
  wire         rtl_underflow_level,   mutant_underflow_level;
  wire [3:0]   rtl_check_segment,  mutant_check_segment;
  wire [3:0]   rtl_data_segment,   mutant_data_segment;
  wire [3:0]   rtl_product_segment, mutant_product_segment;
  wire [3:0]   rtl_level_segment,  mutant_level_segment;
  wire [1:0]   rtl_copy_state,     mutant_copy_state;
  wire         rtl_reload_due,     mutant_reload_due;
  wire [127:0] rtl_thresholds,     mutant_thresholds;
  wire         rtl_first_stage,    mutant_first_stage;
  wire         rtl_request_seen,   mutant_request_seen;
  wire         rtl_control_open,   mutant_control_open;
  wire         rtl_window_open,    mutant_window_open;
  wire         rtl_dose_open,      mutant_dose_open;

  sequencer_unit rtl (
    .clk                                   (clk),
    .reset_n                               (reset_n),
    .scan_en                               (scan_en),
    .request                               (request),
    .hold_fields                           (hold_fields),
    .hold_clears                           (hold_clears),
    .sample_seen                           (sample_seen),
    .sample_row                            (sample_row),
    .even_loaded                           (even_loaded),
    .odd_loaded                            (odd_loaded),
    .underflow_found                       (underflow_found),
    .framing_error                         (framing_error),
    .acknowledge                           (rtl_outputs[0]),
    .reload_request                        (rtl_outputs[1]),
    .enable                                (rtl_outputs[2]),
    .control_copy                          (rtl_outputs[3]),
    .exposure_start                        (rtl_outputs[4]),
    .shift_start                           (rtl_outputs[5]),
    .reading                               (rtl_outputs[6]),
    .first_segment                         (rtl_outputs[7]),
    .check_valid                           (rtl_outputs[8]),
    .level_valid                           (rtl_outputs[9]),
    .entry_load                            (rtl_outputs[10]),
    .write_even                            (rtl_outputs[11]),
    .write_odd                             (rtl_outputs[12]),
    .underflow                             (rtl_outputs[13]),
    .overrun                               (rtl_outputs[14]),
    .framing                               (rtl_outputs[15]),
    .flag_clears                           (rtl_flag_clears),
    .image_rows                            (rtl_image_rows),
    .slope                                 (rtl_slope),
    .dither                                (rtl_dither),
    .segment_threshold                     (rtl_threshold),
    .next_row                              (rtl_next_row),
    .entry_segment                         (rtl_entry_segment),
    .rows_written                          (rtl_rows_written),
    .even_address                          (rtl_even_address),
    .odd_address                           (rtl_odd_address),
    .\u_sequencer.shift_timer              (rtl_timer),
    .\u_sequencer.last_row                 (rtl_last_row),
    .\u_sequencer.write_room               (rtl_write_room),
    .\u_sequencer.data_valid               (rtl_data_valid),
    .\u_sequencer.product_valid            (rtl_product_valid),
    .\u_sequencer.underflow_product        (rtl_underflow_product),
    .\u_sequencer.underflow_level          (rtl_underflow_level),
    .\u_sequencer.check_segment            (rtl_check_segment),
    .\u_sequencer.data_segment             (rtl_data_segment),
    .\u_sequencer.product_segment          (rtl_product_segment),
    .\u_sequencer.level_segment            (rtl_level_segment),
    .\u_config.copy_state                  (rtl_copy_state),
    .\u_config.reload_due                  (rtl_reload_due),
    .\u_config.thresholds                  (rtl_thresholds),
    .\u_config.u_request_sync.first_stage  (rtl_first_stage),
    .\u_config.u_request_sync.data_out     (rtl_request_seen),
    .\u_config.u_control_gate.gate.open    (rtl_control_open),
    .\u_config.u_window_gate.gate.open     (rtl_window_open),
    .\u_config.u_dose_gate.gate.open       (rtl_dose_open)
  );

  sequencer_unit_mutant mutant (
    .clk                                   (clk),
    .reset_n                               (reset_n),
    .scan_en                               (scan_en),
    .request                               (request),
    .hold_fields                           (hold_fields),
    .hold_clears                           (hold_clears),
    .sample_seen                           (sample_seen),
    .sample_row                            (sample_row),
    .even_loaded                           (even_loaded),
    .odd_loaded                            (odd_loaded),
    .underflow_found                       (underflow_found),
    .framing_error                         (framing_error),
    .acknowledge                           (mutant_outputs[0]),
    .reload_request                        (mutant_outputs[1]),
    .enable                                (mutant_outputs[2]),
    .control_copy                          (mutant_outputs[3]),
    .exposure_start                        (mutant_outputs[4]),
    .shift_start                           (mutant_outputs[5]),
    .reading                               (mutant_outputs[6]),
    .first_segment                         (mutant_outputs[7]),
    .check_valid                           (mutant_outputs[8]),
    .level_valid                           (mutant_outputs[9]),
    .entry_load                            (mutant_outputs[10]),
    .write_even                            (mutant_outputs[11]),
    .write_odd                             (mutant_outputs[12]),
    .underflow                             (mutant_outputs[13]),
    .overrun                               (mutant_outputs[14]),
    .framing                               (mutant_outputs[15]),
    .flag_clears                           (mutant_flag_clears),
    .image_rows                            (mutant_image_rows),
    .slope                                 (mutant_slope),
    .dither                                (mutant_dither),
    .segment_threshold                     (mutant_threshold),
    .next_row                              (mutant_next_row),
    .entry_segment                         (mutant_entry_segment),
    .rows_written                          (mutant_rows_written),
    .even_address                          (mutant_even_address),
    .odd_address                           (mutant_odd_address),
    .\u_sequencer.shift_timer              (mutant_timer),
    .\u_sequencer.last_row                 (mutant_last_row),
    .\u_sequencer.write_room               (mutant_write_room),
    .\u_sequencer.data_valid               (mutant_data_valid),
    .\u_sequencer.product_valid            (mutant_product_valid),
    .\u_sequencer.underflow_product        (mutant_underflow_product),
    .\u_sequencer.underflow_level          (mutant_underflow_level),
    .\u_sequencer.check_segment            (mutant_check_segment),
    .\u_sequencer.data_segment             (mutant_data_segment),
    .\u_sequencer.product_segment          (mutant_product_segment),
    .\u_sequencer.level_segment            (mutant_level_segment),
    .\u_config.copy_state                  (mutant_copy_state),
    .\u_config.reload_due                  (mutant_reload_due),
    .\u_config.thresholds                  (mutant_thresholds),
    .\u_config.u_request_sync.first_stage  (mutant_first_stage),
    .\u_config.u_request_sync.data_out     (mutant_request_seen),
    .\u_config.u_control_gate.gate.open    (mutant_control_open),
    .\u_config.u_window_gate.gate.open     (mutant_window_open),
    .\u_config.u_dose_gate.gate.open       (mutant_dose_open)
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
  // Registers that must agree
  // --------------------------------------------------------------------------

  wire segments_agree =
    rtl_check_segment   == mutant_check_segment &&
    rtl_data_segment    == mutant_data_segment &&
    rtl_product_segment == mutant_product_segment &&
    rtl_level_segment   == mutant_level_segment &&
    rtl_entry_segment   == mutant_entry_segment;

  wire registers_agree =
    rtl_outputs[15:0]         == mutant_outputs[15:0] &&
    rtl_image_rows            == mutant_image_rows &&
    rtl_slope                 == mutant_slope &&
    rtl_dither                == mutant_dither &&
    rtl_next_row              == mutant_next_row &&
    rtl_rows_written          == mutant_rows_written &&
    rtl_even_address          == mutant_even_address &&
    rtl_odd_address           == mutant_odd_address &&
    rtl_timer                 == mutant_timer &&
    rtl_last_row              == mutant_last_row &&
    rtl_write_room            == mutant_write_room &&
    rtl_data_valid            == mutant_data_valid &&
    rtl_product_valid         == mutant_product_valid &&
    rtl_underflow_level       == mutant_underflow_level &&
    rtl_copy_state            == mutant_copy_state &&
    rtl_reload_due            == mutant_reload_due &&
    rtl_thresholds            == mutant_thresholds &&
    rtl_first_stage           == mutant_first_stage &&
    rtl_request_seen          == mutant_request_seen &&
    rtl_control_open          == mutant_control_open &&
    rtl_window_open           == mutant_window_open &&
    rtl_dose_open             == mutant_dose_open;

  // The mutant takes underflow_found at the first reset edge, where it can
  // be 1. The next edge finds the groups' underflow registers cleared.
  wire underflow_agree =
    rtl_underflow_product == mutant_underflow_product ||
    (reset_count == 3'd1 && !rtl_underflow_product);

  wire ports_agree =
    rtl_outputs       == mutant_outputs &&
    rtl_flag_clears   == mutant_flag_clears &&
    rtl_threshold     == mutant_threshold &&
    rtl_entry_segment == mutant_entry_segment;

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // Both units start from one arbitrary state, as at power-up.
  reg first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  // underflow_found is the OR of the groups' underflow registers, which
  // are cleared at every edge with reset_n low.
  always @(*) begin
    if (first_step) begin
      assume (rtl_underflow_product == mutant_underflow_product && registers_agree && segments_agree);
    end
    if (reset_count != 3'd0 && reset_count < RESET_EDGES) begin
      assume (!reset_n);
    end
    if (reset_count != 3'd0) begin
      assume (!underflow_found);
    end
    assert (ports_agree);
    assert (registers_agree && segments_agree && underflow_agree);
  end

endmodule
