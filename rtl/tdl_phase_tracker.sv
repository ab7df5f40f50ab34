// ============================================================================
// tdl_phase_tracker.sv    Stage sample, group rows and phases
// ============================================================================

module tdl_phase_tracker (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             stage_valid,
  input  logic [31:0]      stage_position,
  input  logic [18:0]      slope,
  input  logic [19:0]      next_row,
  input  logic             shift_start,
  output logic             sample_seen,
  output logic [19:0]      sample_row,
  output logic [3:0][19:0] group_row,
  output logic [3:0][3:0]  group_phase
);

  logic [31:0]      sample_position;
  logic [31:0]      slope_once;
  logic [31:0]      slope_twice;
  logic [31:0]      row_origin;
  logic [3:0][31:0] group_position;

  // Stage sample
  always_ff @(posedge clk) begin
    if (stage_valid && reset_n) begin
      sample_position <= stage_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_seen <= 1'b0;
    end else if (stage_valid) begin
      sample_seen <= 1'b1;
    end
  end

  assign sample_row = sample_position[31:12];

  // Group positions relative to the image row of the next shift
  assign slope_once  = {{13{slope[18]}}, slope};
  assign slope_twice = {{12{slope[18]}}, slope, 1'b0};
  assign row_origin  = {next_row, sample_position[11:0]};

  assign group_position[0] = row_origin;
  assign group_position[1] = row_origin + slope_once;
  assign group_position[2] = row_origin + slope_twice;
  assign group_position[3] = row_origin + slope_once + slope_twice;

  // Group rows and phases, held for the whole shift
  always_ff @(posedge clk) begin
    if (shift_start) begin
      for (int group = 0; group < 4; group++) begin
        group_row[group]   <= group_position[group][31:12];
        group_phase[group] <= group_position[group][11:8];
      end
    end
  end

endmodule
