// ============================================================================
// port_gate_miter.sv    RTL against a port-gate stage without reset
// ============================================================================

// Read with read_verilog -formal, after the units have been flattened and
// their registers exposed as ports.

module port_gate_miter #(
  parameter RESET_CYCLES = 4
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

  (* anyseq *) wire          rst_n;
  (* anyseq *) wire          pixel_valid;
  (* anyseq *) wire [63:0]   pixel_data;
  (* anyseq *) wire          pixel_last;
  (* anyseq *) wire          enable;
  (* anyseq *) wire          control_copy;
  (* anyseq *) wire          exposure_start;
  (* anyseq *) wire          hold_enable;
  (* anyseq *) wire [19:0]   hold_image_rows;
  (* anyseq *) wire          write_even;
  (* anyseq *) wire          write_odd;
  (* anyseq *) wire [19:0]   hold_start_row;
  (* anyseq *) wire          sample_seen;
  (* anyseq *) wire [19:0]   sample_row;
  (* anyseq *) wire          even_loaded;
  (* anyseq *) wire          odd_loaded;
  (* anyseq *) wire          underflow_found;
  (* anyseq *) wire          framing_error;
  (* anyseq *) wire [2:0]    flag_clears;
  (* anyseq *) wire [3:0]    blank;
  (* anyseq *) wire [7:0]    segment_threshold;
  (* anyseq *) wire [1023:0] levels;
  (* anyseq *) wire [511:0]  dither;

  // --------------------------------------------------------------------------
  // Entry-row sources
  // --------------------------------------------------------------------------

  // The sequencer and the dose mappers read nothing behind the port gate,
  // so one copy serves both units. Its reset is that of the RTL unit, which
  // must agree with the mutant's.
  wire         rtl_reset_n, mutant_reset_n;
  wire         level_valid;
  wire         entry_load;
  wire [3:0]   load_segment;
  wire [127:0] entry_bits;

  tdl_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (rtl_reset_n),
    .enable          (enable),
    .exposure_start  (exposure_start),
    .hold_start_row  (hold_start_row),
    .sample_seen     (sample_seen),
    .sample_row      (sample_row),
    .even_loaded     (even_loaded),
    .odd_loaded      (odd_loaded),
    .underflow_found (underflow_found),
    .framing_error   (framing_error),
    .flag_clears     (flag_clears),
    .shift_start     (),
    .next_row        (),
    .shift_idle      (),
    .reading         (),
    .first_segment   (),
    .check_valid     (),
    .product_segment (),
    .level_valid     (level_valid),
    .entry_load      (entry_load),
    .entry_segment   (load_segment),
    .rows_written    (),
    .write_even      (),
    .write_odd       (),
    .even_address    (),
    .odd_address     (),
    .underflow       (),
    .overrun         (),
    .framing         ()
  );

  genvar group;

  for (group = 0; group < 4; group = group + 1) begin : gen_group
    tdl_dose_mapper u_dose (
      .clk               (clk),
      .level_valid       (level_valid),
      .blank             (blank[group]),
      .segment_threshold (segment_threshold),
      .levels            (levels[group * 256 +: 256]),
      .dither            (dither[group * 128 +: 128]),
      .entry_bits        (entry_bits[group * 32 +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  wire         rtl_pixel_ready,     mutant_pixel_ready;
  wire         rtl_entry_valid,     mutant_entry_valid;
  wire [3:0]   rtl_entry_segment,   mutant_entry_segment;
  wire [127:0] rtl_entry_row,       mutant_entry_row;
  wire         rtl_reset_stage,     mutant_reset_stage;
  wire         rtl_gate_stage,      mutant_gate_stage;
  wire         rtl_port_gate_n,     mutant_port_gate_n;
  wire         rtl_valid_register,  mutant_valid_register;
  wire         rtl_ready_register,  mutant_ready_register;
  wire         rtl_port_valid,      mutant_port_valid;
  wire         rtl_port_last,       mutant_port_last;
  wire [2:0]   rtl_beat_count,      mutant_beat_count;
  wire         rtl_fill_odd,        mutant_fill_odd;
  wire         rtl_even_full,       mutant_even_full;
  wire         rtl_odd_full,        mutant_odd_full;
  wire [19:0]  rtl_rows_remaining,  mutant_rows_remaining;

  port_gate_unit rtl (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .scan_en                      (scan_en),
    .pixel_valid                  (pixel_valid),
    .pixel_data                   (pixel_data),
    .pixel_last                   (pixel_last),
    .enable                       (enable),
    .control_copy                 (control_copy),
    .exposure_start               (exposure_start),
    .hold_enable                  (hold_enable),
    .hold_image_rows              (hold_image_rows),
    .write_even                   (write_even),
    .write_odd                    (write_odd),
    .entry_load                   (entry_load),
    .load_segment                 (load_segment),
    .entry_bits                   (entry_bits),
    .core_reset_n                 (rtl_reset_n),
    .pixel_ready                  (rtl_pixel_ready),
    .entry_valid                  (rtl_entry_valid),
    .entry_segment                (rtl_entry_segment),
    .entry_row                    (rtl_entry_row),
    .\u_core_reset.reset_stage  (rtl_reset_stage),
    .\u_core_reset.gate_stage     (rtl_gate_stage),
    .\core_port_gate_n            (rtl_port_gate_n),
    .\entry_valid_register        (rtl_valid_register),
    .\u_assembler.ready_register  (rtl_ready_register),
    .\u_assembler.port_valid      (rtl_port_valid),
    .\u_assembler.port_last       (rtl_port_last),
    .\u_assembler.beat_count      (rtl_beat_count),
    .\u_assembler.fill_odd        (rtl_fill_odd),
    .\u_assembler.even_full       (rtl_even_full),
    .\u_assembler.odd_full        (rtl_odd_full),
    .\u_assembler.rows_remaining  (rtl_rows_remaining)
  );

  port_gate_unit_mutant mutant (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .scan_en                      (scan_en),
    .pixel_valid                  (pixel_valid),
    .pixel_data                   (pixel_data),
    .pixel_last                   (pixel_last),
    .enable                       (enable),
    .control_copy                 (control_copy),
    .exposure_start               (exposure_start),
    .hold_enable                  (hold_enable),
    .hold_image_rows              (hold_image_rows),
    .write_even                   (write_even),
    .write_odd                    (write_odd),
    .entry_load                   (entry_load),
    .load_segment                 (load_segment),
    .entry_bits                   (entry_bits),
    .core_reset_n                 (mutant_reset_n),
    .pixel_ready                  (mutant_pixel_ready),
    .entry_valid                  (mutant_entry_valid),
    .entry_segment                (mutant_entry_segment),
    .entry_row                    (mutant_entry_row),
    .\u_core_reset.reset_stage  (mutant_reset_stage),
    .\u_core_reset.gate_stage     (mutant_gate_stage),
    .\core_port_gate_n            (mutant_port_gate_n),
    .\entry_valid_register        (mutant_valid_register),
    .\u_assembler.ready_register  (mutant_ready_register),
    .\u_assembler.port_valid      (mutant_port_valid),
    .\u_assembler.port_last       (mutant_port_last),
    .\u_assembler.beat_count      (mutant_beat_count),
    .\u_assembler.fill_odd        (mutant_fill_odd),
    .\u_assembler.even_full       (mutant_even_full),
    .\u_assembler.odd_full        (mutant_odd_full),
    .\u_assembler.rows_remaining  (mutant_rows_remaining)
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // Once rst_n falls it stays low for RESET_CYCLES periods of clk, two
  // steps each. The pin is asynchronous, so a pulse between two edges
  // counts and is ruled out as well.
  reg [4:0] low_steps = 5'd0;

  always @($global_clock) begin
    if (rst_n) begin
      low_steps <= 5'd0;
    end else if (low_steps != 5'd31) begin
      low_steps <= low_steps + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs and registers
  // --------------------------------------------------------------------------

  wire outputs_agree =
    rtl_reset_n       == mutant_reset_n &&
    rtl_pixel_ready   == mutant_pixel_ready &&
    rtl_entry_valid   == mutant_entry_valid &&
    rtl_entry_segment == mutant_entry_segment &&
    rtl_entry_row     == mutant_entry_row;

  wire registers_agree =
    rtl_reset_stage    == mutant_reset_stage &&
    rtl_valid_register == mutant_valid_register &&
    rtl_ready_register == mutant_ready_register &&
    rtl_port_valid     == mutant_port_valid &&
    rtl_port_last      == mutant_port_last &&
    rtl_beat_count     == mutant_beat_count &&
    rtl_fill_odd       == mutant_fill_odd &&
    rtl_even_full      == mutant_even_full &&
    rtl_odd_full       == mutant_odd_full &&
    rtl_rows_remaining == mutant_rows_remaining;

  // The mutant's gate stage is 1 from its first edge on, so its port gate
  // opens at the first edge after rst_n rises, one edge before the RTL's.
  wire gates_agree =
    (!rtl_gate_stage || mutant_gate_stage) &&
    (rtl_port_gate_n == mutant_port_gate_n ||
     (rtl_gate_stage && !rtl_port_gate_n && mutant_port_gate_n));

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
      assume (rtl_gate_stage == mutant_gate_stage && rtl_port_gate_n == mutant_port_gate_n);
      assume (registers_agree && outputs_agree);
    end
    if (low_steps != 5'd0 && low_steps < 2 * RESET_CYCLES) begin
      assume (!rst_n);
    end
    assert (outputs_agree);
    assert (registers_agree && gates_agree);
  end

endmodule
