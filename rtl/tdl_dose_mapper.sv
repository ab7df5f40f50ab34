// ============================================================================
// tdl_dose_mapper.sv    Dither, threshold compare and blanking of a group
// ============================================================================

module tdl_dose_mapper (
  input  logic         clk,
  input  logic         level_valid,
  input  logic         blank,
  input  logic [7:0]   segment_threshold,
  input  logic [255:0] levels,
  input  logic [127:0] dither,
  output logic [31:0]  entry_bits
);

  logic [7:0]       threshold;
  logic             blank_level;
  logic [31:0][8:0] dose;

  always_ff @(posedge clk) begin
    threshold   <= segment_threshold;
    blank_level <= blank;
  end

  for (genvar column = 0; column < 32; column++) begin : gen_column
    assign dose[column] = {1'b0, levels[column * 8 +: 8]} + 9'(dither[column * 4 +: 4]);
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 32; column++) begin
      entry_bits[column] <= level_valid & ~blank_level & (dose[column] > {1'b0, threshold});
    end
  end

endmodule
