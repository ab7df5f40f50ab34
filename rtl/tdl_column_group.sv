// ============================================================================
// tdl_column_group.sv    Skew buffer, lanes and dose slice of 32 columns
// ============================================================================

module tdl_column_group #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         reading,
  input  logic         first_segment,
  input  logic         check_valid,
  input  logic         level_valid,
  input  logic [19:0]  group_row,
  input  logic [3:0]   group_phase,
  input  logic [19:0]  image_rows,
  input  logic [19:0]  rows_written,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic [7:0]   even_address,
  input  logic [7:0]   odd_address,
  input  logic [127:0] even_write_data,
  input  logic [127:0] odd_write_data,
  input  logic [7:0]   segment_threshold,
  input  logic [127:0] dither,
  input  logic         row_underflow,
  output logic [31:0]  entry_bits,
  output logic         underflow
);

  logic [127:0] even_word;
  logic [127:0] odd_word;
  logic         swap;
  logic         zero_lower;
  logic         zero_upper;
  logic         blank;
  logic         blank_product;
  logic [3:0]   phase_check;
  logic [3:0]   phase_blend;
  logic [255:0] levels;

  tdl_skew_buffer u_buffer (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .reading         (reading),
    .first_segment   (first_segment),
    .check_valid     (check_valid),
    .group_row       (group_row),
    .image_rows      (image_rows),
    .rows_written    (rows_written),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .even_address    (even_address),
    .odd_address     (odd_address),
    .even_write_data (even_write_data),
    .odd_write_data  (odd_write_data),
    .even_word       (even_word),
    .odd_word        (odd_word),
    .swap            (swap),
    .zero_lower      (zero_lower),
    .zero_upper      (zero_upper),
    .blank           (blank),
    .underflow       (underflow)
  );

  // Phase and blanking beside the lanes. An underflow in any group blanks
  // the whole entry row (Section 4.4, rule 2): row_underflow is the OR of
  // the four groups' underflow registers, which stand at the same stage as
  // blank.
  always_ff @(posedge clk) begin
    phase_check   <= group_phase;
    phase_blend   <= phase_check;
    blank_product <= blank | row_underflow;
  end

  // Blend lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    tdl_blend_lane u_lane (
      .clk        (clk),
      .even_pixel (even_word[lane * 4 +: 4]),
      .odd_pixel  (odd_word[lane * 4 +: 4]),
      .phase      (phase_blend),
      .swap       (swap),
      .zero_lower (zero_lower),
      .zero_upper (zero_upper),
      .level      (levels[lane * 8 +: 8])
    );
  end

  tdl_dose_mapper u_dose (
    .clk               (clk),
    .level_valid       (level_valid),
    .blank             (blank_product),
    .segment_threshold (segment_threshold),
    .levels            (levels),
    .dither            (dither),
    .entry_bits        (entry_bits)
  );

endmodule
