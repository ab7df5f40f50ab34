// ============================================================================
// tdl_config_core.sv    Core copy of the ring fields, two steps
// ============================================================================

module tdl_config_core (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request,
  output logic         acknowledge,
  output logic         reload_request,
  input  logic [704:5] hold_fields,
  input  logic [3:1]   hold_clears,
  input  logic         shift_idle,
  input  logic [3:0]   threshold_segment,
  output logic         enable,
  output logic [19:0]  image_rows,
  output logic [18:0]  slope,
  output logic [511:0] dither,
  output logic [7:0]   segment_threshold,
  output logic         control_copy,
  output logic         exposure_start,
  output logic [2:0]   flag_clears
);

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_DOSE,
    COPY_DONE
  } copy_state_t;

  copy_state_t  copy_state;
  logic         request_seen;
  logic         dose_copy;
  logic [127:0] thresholds;
  logic         control_clock;
  logic         window_clock;
  logic         dose_clock;
  logic         reload_due;

  tdl_sync u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Copy steps
  assign control_copy   = request_seen & (copy_state == COPY_IDLE);
  assign exposure_start = control_copy & ~enable;
  assign dose_copy      = (copy_state == COPY_DOSE) & shift_idle;
  assign flag_clears    = {3{control_copy}} & hold_clears;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_state     <= COPY_IDLE;
      acknowledge    <= 1'b0;
      reload_due     <= 1'b1;
      reload_request <= 1'b0;
      enable         <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (request_seen) begin
            copy_state <= COPY_DOSE;
          end
        end
        COPY_DOSE: begin
          if (shift_idle) begin
            copy_state <= COPY_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase
      acknowledge <= (copy_state == COPY_DONE) & request_seen;
      // The reload is asked for only once the reset has ended, so that the
      // ring keeps taking updates while the core is held in reset.
      reload_due <= 1'b0;
      if (control_copy) begin
        reload_request <= 1'b0;
        enable         <= hold_fields[5];
      end else if (reload_due) begin
        reload_request <= 1'b1;
      end
    end
  end

  // Control fields, at the control copy
  tdl_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_copy),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    slope <= hold_fields[64:46];
  end

  // Image window, only when an exposure starts
  tdl_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (exposure_start),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    image_rows <= hold_fields[45:26];
  end

  // Thresholds and dither, once no earlier shift has a compare left
  tdl_clock_gate u_dose_gate (
    .clk         (clk),
    .enable      (dose_copy),
    .test_enable (scan_en),
    .gated_clock (dose_clock)
  );

  always_ff @(posedge dose_clock) begin
    thresholds <= hold_fields[192:65];
    dither     <= hold_fields[704:193];
  end

  assign segment_threshold = thresholds[threshold_segment * 8 +: 8];

endmodule
