// ============================================================================
// canoas_tdl.sv    Time-delay-integration pattern loader slice
// ============================================================================

module canoas_tdl #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [63:0]  pixel_data,
  input  logic         pixel_last,
  input  logic         stage_valid,
  input  logic [31:0]  stage_position,
  output logic         entry_valid,
  output logic [3:0]   entry_segment,
  output logic [127:0] entry_row,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic             core_reset_n;
  logic             ring_reset_n;
  logic             core_port_gate_n;

  logic             request;
  logic             acknowledge;
  logic             reload_request;
  logic [704:5]     hold_fields;
  logic [3:1]       hold_clears;

  logic             enable;
  logic [19:0]      image_rows;
  logic [18:0]      slope;
  logic [511:0]     dither;
  logic [7:0]       segment_threshold;
  logic             control_copy;
  logic             exposure_start;
  logic [2:0]       flag_clears;

  logic             sample_seen;
  logic [19:0]      sample_row;
  logic [3:0][19:0] group_row;
  logic [3:0][3:0]  group_phase;

  logic             shift_start;
  logic [19:0]      next_row;
  logic             shift_idle;
  logic             reading;
  logic             first_segment;
  logic             check_valid;
  logic [3:0]       product_segment;
  logic             level_valid;
  logic             entry_load;
  logic [3:0]       load_segment;
  logic [19:0]      rows_written;
  logic             write_even;
  logic             write_odd;
  logic [7:0]       even_address;
  logic [7:0]       odd_address;
  logic             underflow;
  logic             overrun;
  logic             framing;

  logic [511:0]     even_row;
  logic [511:0]     odd_row;
  logic             even_loaded;
  logic             odd_loaded;
  logic             framing_error;

  logic [127:0]     entry_bits;
  logic [3:0]       group_underflow;
  logic             entry_valid_register;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // core_reset_n and ring_reset_n are asserted and released at edges of
  // their own clocks. Only the two core port gates take the assertion of
  // rst_n at once.
  tdl_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_n     (core_reset_n),
    .port_gate_n (core_port_gate_n)
  );

  tdl_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_n     (ring_reset_n),
    .port_gate_n ()
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  tdl_config_ring u_ring (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .scan_en        (scan_en),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .acknowledge    (acknowledge),
    .reload_request (reload_request),
    .core_underflow (underflow),
    .core_overrun   (overrun),
    .core_framing   (framing),
    .request        (request),
    .hold_fields    (hold_fields),
    .hold_clears    (hold_clears)
  );

  tdl_config_core u_config (
    .clk               (clk),
    .reset_n           (core_reset_n),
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

  // ==========================================================================
  // Stage samples and shift schedule
  // ==========================================================================

  tdl_phase_tracker u_phase (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .stage_valid    (stage_valid),
    .stage_position (stage_position),
    .slope          (slope),
    .next_row       (next_row),
    .shift_start    (shift_start),
    .sample_seen    (sample_seen),
    .sample_row     (sample_row),
    .group_row      (group_row),
    .group_phase    (group_phase)
  );

  tdl_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .enable          (enable),
    .exposure_start  (exposure_start),
    .hold_start_row  (hold_fields[25:6]),
    .sample_seen     (sample_seen),
    .sample_row      (sample_row),
    .even_loaded     (even_loaded),
    .odd_loaded      (odd_loaded),
    .underflow_found (|group_underflow),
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
    .entry_segment   (load_segment),
    .rows_written    (rows_written),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .even_address    (even_address),
    .odd_address     (odd_address),
    .underflow       (underflow),
    .overrun         (overrun),
    .framing         (framing)
  );

  // ==========================================================================
  // Pixel rows
  // ==========================================================================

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
    .hold_enable     (hold_fields[5]),
    .hold_image_rows (hold_fields[45:26]),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .even_row        (even_row),
    .odd_row         (odd_row),
    .even_loaded     (even_loaded),
    .odd_loaded      (odd_loaded),
    .framing_error   (framing_error)
  );

  // ==========================================================================
  // Column groups
  // ==========================================================================

  for (genvar group = 0; group < 4; group++) begin : gen_group
    tdl_column_group #(
      .LANES (LANES / 4)
    ) u_group (
      .clk               (clk),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .reading           (reading),
      .first_segment     (first_segment),
      .check_valid       (check_valid),
      .level_valid       (level_valid),
      .group_row         (group_row[group]),
      .group_phase       (group_phase[group]),
      .image_rows        (image_rows),
      .rows_written      (rows_written),
      .write_even        (write_even),
      .write_odd         (write_odd),
      .even_address      (even_address),
      .odd_address       (odd_address),
      .even_write_data   (even_row[group * 128 +: 128]),
      .odd_write_data    (odd_row[group * 128 +: 128]),
      .segment_threshold (segment_threshold),
      .dither            (dither[group * 128 +: 128]),
      .row_underflow     (|group_underflow),
      .entry_bits        (entry_bits[group * 32 +: 32]),
      .underflow         (group_underflow[group])
    );
  end

  // ==========================================================================
  // Entry-row port
  // ==========================================================================

  // Row and segment are cleared at the first edge after rst_n falls, because
  // only entry_valid is gated at the port. They take the port gate, which
  // falls at once: in a cycle with entry_valid low their bits are ignored,
  // so an edge at which some bits clear and others load decides nothing.
  always_ff @(posedge clk) begin
    entry_row     <= entry_bits & {128{core_port_gate_n}};
    entry_segment <= load_segment & {4{entry_load & core_port_gate_n}};
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entry_valid_register <= 1'b0;
    end else begin
      entry_valid_register <= entry_load;
    end
  end

  assign entry_valid = entry_valid_register & core_port_gate_n;

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
