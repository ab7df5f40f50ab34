// ============================================================================
// tdl_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module tdl_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic release_stage;

  // Both flops keep their asynchronous clear and stay out of the scan chains
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stage <= 1'b0;
      reset_n       <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      reset_n       <= release_stage;
    end
  end

endmodule
