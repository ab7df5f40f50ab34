// ============================================================================
// tdl_config_ring.sv    Ring register, holding register and update handshake
// ============================================================================

module tdl_config_ring (
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         acknowledge,
  input  logic         reload_request,
  input  logic         core_underflow,
  input  logic         core_overrun,
  input  logic         core_framing,
  output logic         request,
  output logic [704:5] hold_fields,
  output logic [3:1]   hold_clears
);

  logic [704:5] ring_body;
  logic [4:0]   ring_status;
  logic         pending;
  logic         refused;
  logic         hold_valid;
  logic         acknowledge_seen;
  logic         reload_seen;
  logic         underflow_seen;
  logic         overrun_seen;
  logic         framing_seen;
  logic         update_taken;
  logic         update_refused;
  logic         reload_taken;
  logic         body_enable;
  logic         status_enable;
  logic         body_clock;
  logic         status_clock;
  logic         hold_clock;

  // Core signals
  tdl_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  tdl_sync u_reload_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (reload_request),
    .data_out (reload_seen)
  );

  tdl_sync u_underflow_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (core_underflow),
    .data_out (underflow_seen)
  );

  tdl_sync u_overrun_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (core_overrun),
    .data_out (overrun_seen)
  );

  tdl_sync u_framing_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (core_framing),
    .data_out (framing_seen)
  );

  // Ring register
  assign body_enable   = reset_n & ring_shift & ~ring_capture;
  assign status_enable = reset_n & (ring_shift | ring_capture);

  tdl_clock_gate u_body_gate (
    .clk         (ring_clk),
    .enable      (body_enable),
    .test_enable (scan_en),
    .gated_clock (body_clock)
  );

  tdl_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge body_clock) begin
    ring_body <= {ring_in, ring_body[704:6]};
  end

  always_ff @(posedge status_clock) begin
    if (ring_capture) begin
      ring_status <= {refused, framing_seen, overrun_seen, underflow_seen, pending};
    end else begin
      ring_status <= {ring_body[5], ring_status[4:1]};
    end
  end

  assign ring_out = ring_status[0];

  // Holding register
  assign update_taken   = reset_n & ring_update & ~pending;
  assign update_refused = reset_n & ring_update & pending;
  assign reload_taken   = reload_seen & hold_valid & ~pending;

  tdl_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (update_taken),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_fields <= ring_body;
    hold_clears <= ring_status[3:1];
  end

  // Request, pending and refused
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      request    <= 1'b0;
      pending    <= 1'b0;
      refused    <= 1'b0;
    end else begin
      if (update_taken) begin
        hold_valid <= 1'b1;
      end
      if (update_taken || reload_taken) begin
        request <= 1'b1;
        pending <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end else if (!request && !acknowledge_seen) begin
        pending <= 1'b0;
      end
      refused <= update_refused | (refused & ~(update_taken & ring_status[4]));
    end
  end

endmodule
