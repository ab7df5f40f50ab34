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
  input  logic         port_gate_n,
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
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic [2:0]  beat_count;
  logic        fill_odd;
  logic        even_full;
  logic        odd_full;
  logic [19:0] rows_remaining;
  logic        beat_taken;
  logic        row_end;
  logic        row_done;
  logic        row_cut;
  logic [2:0]  beat_count_next;
  logic        even_full_next;
  logic        odd_full_next;
  logic        accepted;
  logic        closing;
  logic        room_open;
  logic        room_closing;
  logic        rows_open;
  logic        rows_closing;
  logic        ready_running;
  logic        ready_next;

  // Pixel port registers. The port gate falls at once with rst_n; every
  // register below sees the reset only through reset_n, at an edge.
  assign pixel_ready = ready_register & port_gate_n;
  assign accepted    = pixel_valid & ready_register;

  always_ff @(posedge clk) begin
    port_data <= pixel_data;
    port_last <= pixel_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accepted;
    end
  end

  // Beat from the port registers, dropped once the exposure is off
  assign beat_taken = port_valid & enable;
  assign row_end    = beat_count == 3'd7;
  assign row_done   = beat_taken & row_end;
  assign row_cut    = beat_taken & port_last & ~row_end;

  assign framing_error = (row_done & ~port_last) | row_cut;

  // Beat count and row buffer state
  assign beat_count_next = beat_taken ? ((row_end | port_last) ? 3'd0 : beat_count + 3'd1) : beat_count;
  assign even_full_next  = (even_full & ~write_even) | (row_done & ~fill_odd);
  assign odd_full_next   = (odd_full & ~write_odd) | (row_done & fill_odd);

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      beat_count <= 3'd0;
      fill_odd   <= 1'b0;
      even_full  <= 1'b0;
      odd_full   <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (row_done) begin
        fill_odd <= ~fill_odd;
      end
      even_full <= even_full_next;
      odd_full  <= odd_full_next;
    end
  end

  // The last beat is in the slices at the edge that fills the buffer
  assign even_loaded = even_full;
  assign odd_loaded  = odd_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_remaining <= 20'd0;
    end else if (exposure_start) begin
      rows_remaining <= hold_image_rows;
    end else if (row_done) begin
      rows_remaining <= rows_remaining - 20'd1;
    end
  end

  // Ready is formed a cycle before the beat accepted at this edge reaches the
  // port registers, so that beat is not counted yet. Ready falls only after
  // a beat that is accepted at this edge is the eighth of a row and fills the
  // last free buffer or ends the image; while no beat is accepted it stays
  // up. The two outcomes are formed before the late pixel_valid selects one.
  assign closing       = accepted & (beat_count_next == 3'd7);
  assign room_open     = ~(even_full_next & odd_full_next);
  assign room_closing  = ~(even_full_next | odd_full_next);
  assign rows_open     = (rows_remaining != 20'd0) & ~((rows_remaining == 20'd1) & row_done);
  assign rows_closing  = (rows_remaining != 20'd0) & (rows_remaining != 20'd1);
  assign ready_running = enable & (closing ? (room_closing & rows_closing) : (room_open & rows_open));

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

  // A registered beat always finds room, and never runs past the image
  assert property (@(posedge clk) disable iff (!reset_n) ~(beat_taken & ~row_cut & (fill_odd ? odd_full : even_full)));
  assert property (@(posedge clk) disable iff (!reset_n) ~(row_done & (rows_remaining == 20'd0)));

  // Row buffer slices, one clock gate per beat
  for (genvar beat = 0; beat < 8; beat++) begin : gen_beat
    logic        even_clock;
    logic        odd_clock;
    logic [63:0] even_slice;
    logic [63:0] odd_slice;

    tdl_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (beat_taken & ~row_cut & ~fill_odd & (beat_count == 3'(beat))),
      .test_enable (scan_en),
      .gated_clock (even_clock)
    );

    tdl_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (beat_taken & ~row_cut & fill_odd & (beat_count == 3'(beat))),
      .test_enable (scan_en),
      .gated_clock (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_slice <= port_data;
    end

    always_ff @(posedge odd_clock) begin
      odd_slice <= port_data;
    end

    assign even_row[beat * 64 +: 64] = even_slice;
    assign odd_row[beat * 64 +: 64]  = odd_slice;
  end

endmodule
