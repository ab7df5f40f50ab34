// ============================================================================
// tdl_blend_lane.sv    Interpolation of one column between two rows
// ============================================================================

module tdl_blend_lane (
  input  logic       clk,
  input  logic [3:0] even_pixel,
  input  logic [3:0] odd_pixel,
  input  logic [3:0] phase,
  input  logic       swap,
  input  logic       zero_lower,
  input  logic       zero_upper,
  output logic [7:0] level
);

  logic [3:0]        lower_pixel;
  logic [3:0]        upper_pixel;
  logic signed [4:0] difference;
  logic signed [9:0] weighted;
  logic [3:0]        base;
  logic [7:0]        product;

  // Row r is the odd word when r is odd
  assign lower_pixel = zero_lower ? 4'd0 : (swap ? odd_pixel : even_pixel);
  assign upper_pixel = zero_upper ? 4'd0 : (swap ? even_pixel : odd_pixel);
  assign difference  = $signed({1'b0, upper_pixel}) - $signed({1'b0, lower_pixel});
  assign weighted    = difference * $signed({1'b0, phase});

  // The level 16 a + (b - a) phase lies in 0 to 240, so 8 bits hold the sum
  always_ff @(posedge clk) begin
    base    <= lower_pixel;
    product <= weighted[7:0];
    level   <= {base, 4'd0} + product;
  end

endmodule
