// ============================================================================
// tdl_row_assembler.sv    Pixel beats into two 512-bit row buffers
// ============================================================================

module tdl_row_assembler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         pixel_valid,
  input  logic [63:0]  pixel_data,
  input  logic         pixel_last,
  output logic         pixel_ready,
  input  logic         enable,
  input  logic         control_copy,
  input  logic         exposure_start,
  input  logic         hold_enable,
  input  logic [19:0]  hold_image_rows,
  input  logic         write_even,
  input  logic         write_odd,
  output logic [511:0] even_row,
  output logic [511:0] odd_row,
  output logic         even_loaded,
  output logic         odd_loaded,
  output logic         framing_error
);

  logic        ready_register;
  logic [2:0]  beat_count;
  logic        fill_odd;
  logic        even_full;
  logic        odd_full;
  logic [19:0] rows_remaining;
  logic        beat_taken;
  logic        row_end;
  logic        row_done;
  logic        row_cut;
  logic        even_full_next;
  logic        odd_full_next;
  logic        rows_left;
  logic        ready_running;
  logic        ready_next;
  logic        load_valid;
  logic        load_odd;
  logic [2:0]  load_beat;
  logic [63:0] pixel_word;

  // Beat handshake
  assign pixel_ready = ready_register & reset_n;
  assign beat_taken  = pixel_valid & pixel_ready;
  assign row_end     = beat_count == 3'd7;
  assign row_done    = beat_taken & row_end;
  assign row_cut     = beat_taken & pixel_last & ~row_end;

  assign framing_error = (row_done & ~pixel_last) | row_cut;

  // Beat count and row buffer state, dropped while the exposure is off
  assign even_full_next = (even_full & ~write_even) | (row_done & ~fill_odd);
  assign odd_full_next  = (odd_full & ~write_odd) | (row_done & fill_odd);

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      beat_count  <= 3'd0;
      fill_odd    <= 1'b0;
      even_full   <= 1'b0;
      odd_full    <= 1'b0;
      even_loaded <= 1'b0;
      odd_loaded  <= 1'b0;
    end else begin
      if (beat_taken) begin
        beat_count <= (row_end | pixel_last) ? 3'd0 : beat_count + 3'd1;
      end
      if (row_done) begin
        fill_odd <= ~fill_odd;
      end
      even_full   <= even_full_next;
      odd_full    <= odd_full_next;
      even_loaded <= even_full & ~write_even;
      odd_loaded  <= odd_full & ~write_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_remaining <= 20'd0;
    end else if (exposure_start) begin
      rows_remaining <= hold_image_rows;
    end else if (row_done) begin
      rows_remaining <= rows_remaining - 20'd1;
    end
  end

  // Ready is formed from this cycle's beat and writes, so that the register
  // already shows the state after the edge
  assign rows_left     = (rows_remaining != 20'd0) & ~(row_done & (rows_remaining == 20'd1));
  assign ready_running = enable & ~(even_full_next & odd_full_next) & rows_left;

  // An update that starts an exposure raises ready at its own edge, so the
  // held fields are read here under the same qualifier as the core copy
  always_comb begin
    if (!control_copy) begin
      ready_next = ready_running;
    end else if (enable) begin
      ready_next = hold_enable & ready_running;
    end else begin
      ready_next = hold_enable & (hold_image_rows != 20'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  // A beat never lands in a buffer that still waits for its write
  assert property (@(posedge clk) disable iff (!reset_n) ~(beat_taken & ~row_cut & (fill_odd ? odd_full : even_full)));

  // Pixel data at the pins
  always_ff @(posedge clk) begin
    pixel_word <= pixel_data;
    load_odd   <= fill_odd;
    load_beat  <= beat_count;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= beat_taken & ~row_cut;
    end
  end

  // Row buffer slices, one clock gate per beat
  for (genvar beat = 0; beat < 8; beat++) begin : gen_beat
    logic        even_clock;
    logic        odd_clock;
    logic [63:0] even_slice;
    logic [63:0] odd_slice;

    tdl_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (load_valid & ~load_odd & (load_beat == 3'(beat))),
      .test_enable (scan_en),
      .gated_clock (even_clock)
    );

    tdl_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (load_valid & load_odd & (load_beat == 3'(beat))),
      .test_enable (scan_en),
      .gated_clock (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_slice <= pixel_word;
    end

    always_ff @(posedge odd_clock) begin
      odd_slice <= pixel_word;
    end

    assign even_row[beat * 64 +: 64] = even_slice;
    assign odd_row[beat * 64 +: 64]  = odd_slice;
  end

endmodule
