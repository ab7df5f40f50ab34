// ============================================================================
// scan_shift_tb.sv    Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

// The SRAM is held still, since shift mode never reads it
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

endmodule

module scan_shift_tb;

  localparam int      CHAINS     = 16;
  localparam int      MAX_LENGTH = 1024;
  localparam int      EXTRA_BITS = 64;
  localparam realtime PERIOD     = 10.0;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  int   lengths [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int   checked [CHAINS];
  int   mismatches [CHAINS];
  int   unknown [CHAINS];
  int   first_error [CHAINS];
  int   failures;
  int   cycles;
  int   seed;

  // --------------------------------------------------------------------------
  // Placed or final netlist
  // --------------------------------------------------------------------------

  canoas_tdl dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (1'b1),
    .ring_rst_n       (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks shift at 100 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no length between 1 and %0d for chain %0d", MAX_LENGTH, chain);
        $finish;
      end
      lengths[chain] = length;
      if (length > cycles) begin
        cycles = length;
      end
    end
    cycles += EXTRA_BITS;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Bit t enters at edge t. Every flop passes QN to the next SI, so the
    // bit leaves after edge t + L - 1, inverted when the length L is odd.
    @(negedge clk);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edge_index - lengths[chain] + 1;
        if (source < 0) begin
          continue;
        end
        expected = pattern[chain][source] ^ (lengths[chain] % 2 == 1);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else begin
            mismatches[chain]++;
          end
          if (first_error[chain] < 0) begin
            first_error[chain] = source;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] > EXTRA_BITS) begin
        $display("chain %2d  length %4d  pass  %0d bits checked", chain, lengths[chain], checked[chain]);
      end else begin
        failures++;
        $display("chain %2d  length %4d  FAIL  %0d of %0d bits wrong, %0d unknown, first at bit %0d",
                 chain, lengths[chain], mismatches[chain], checked[chain], unknown[chain], first_error[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
