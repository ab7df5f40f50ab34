// ============================================================================
// tdl_clock_gate.sv    Integrated clock gate of the kit
// ============================================================================

module tdl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
