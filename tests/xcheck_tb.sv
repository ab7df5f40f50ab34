// ============================================================================
// xcheck_tb.sv    No unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD  = 0.941;
  localparam realtime RING_PERIOD  = 10.0;
  localparam int      CORE_RESET   = 4;
  localparam int      RING_RESET   = 4;
  localparam int      IDLE_CYCLES  = 300;
  localparam int      STATUS_BITS  = 5;
  localparam int      REPORT_LIMIT = 10;

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         pixel_valid    = 1'b0;
  logic [63:0]  pixel_data     = '0;
  logic         pixel_last     = 1'b0;
  logic         stage_valid    = 1'b0;
  logic [31:0]  stage_position = '0;
  logic         ring_shift     = 1'b0;
  logic         ring_capture   = 1'b0;
  logic         ring_update    = 1'b0;
  logic         ring_in        = 1'b0;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;

  wire          pixel_ready;
  wire          entry_valid;
  wire  [3:0]   entry_segment;
  wire  [127:0] entry_row;
  wire          ring_out;
  wire  [15:0]  scan_out;

  logic         core_checked     = 1'b0;
  int           unknowns         = 0;
  int           samples          = 0;
  int           ring_reset_edges = 0;

  canoas_tdl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (pixel_data),
    .pixel_last     (pixel_last),
    .stage_valid    (stage_valid),
    .stage_position (stage_position),
    .entry_valid    (entry_valid),
    .entry_segment  (entry_segment),
    .entry_row      (entry_row),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Ring edges in reset
  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges++;
  end

  // --------------------------------------------------------------------------
  // Control outputs, sampled between edges
  // --------------------------------------------------------------------------

  task automatic flag(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(pixel_ready)) flag("pixel_ready", $sformatf("%b", pixel_ready));
      if ($isunknown(entry_valid)) flag("entry_valid", $sformatf("%b", entry_valid));
      if ($isunknown(entry_segment)) flag("entry_segment", $sformatf("%b", entry_segment));
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // Both resets from an unknown state, idle traffic, then a ring capture
  // --------------------------------------------------------------------------

  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Row and segment clear at the first core edge in reset
    repeat (2) @(posedge clk);
    #(CORE_PERIOD / 4);
    core_checked = 1'b1;

    // The ring's request is unknown until the second ring edge in reset,
    // so rst_n is held past that edge as well as for CORE_RESET cycles.
    fork
      begin
        repeat (CORE_RESET - 2) @(posedge clk);
        while (ring_reset_edges < 2) @(posedge clk);
        #(CORE_PERIOD / 4);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);

    // Capture, then shift the status bits out to ring_out
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      if (bit_index > 0) begin
        @(negedge ring_clk);
      end
      if ($isunknown(ring_out)) begin
        flag($sformatf("ring_out, status bit %0d,", bit_index), $sformatf("%b", ring_out));
      end
    end
    ring_shift = 1'b0;
    repeat (2) @(posedge clk);

    if (unknowns == 0 && samples > IDLE_CYCLES) begin
      $display("XCHECK PASS: control outputs known in %0d core samples and %0d ring_out bits", samples, STATUS_BITS);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d core samples", unknowns, samples);
    end
    $finish;
  end

endmodule
