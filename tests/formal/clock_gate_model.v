// ============================================================================
// clock_gate_model.v    Kit clock gate for the formal proofs
// ============================================================================

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(*) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
