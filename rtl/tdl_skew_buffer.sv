// ============================================================================
// tdl_skew_buffer.sv    Even and odd macro of one column group
// ============================================================================

module tdl_skew_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         reading,
  input  logic         first_segment,
  input  logic         check_valid,
  input  logic [19:0]  group_row,
  input  logic [19:0]  image_rows,
  input  logic [19:0]  rows_written,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic [7:0]   even_address,
  input  logic [7:0]   odd_address,
  input  logic [127:0] even_write_data,
  input  logic [127:0] odd_write_data,
  output logic [127:0] even_word,
  output logic [127:0] odd_word,
  output logic         swap,
  output logic         zero_lower,
  output logic         zero_upper,
  output logic         blank,
  output logic         underflow
);

  logic [19:0]  read_row;
  logic [19:0]  segment_row;
  logic [19:0]  check_row;
  logic [19:0]  upper_row;
  logic [7:0]   even_read_address;
  logic [7:0]   odd_read_address;
  logic [127:0] even_read_data;
  logic [127:0] odd_read_data;
  logic         data_clock;
  logic         lower_inside;
  logic         upper_inside;
  logic         lower_present;
  logic         upper_present;
  logic         lower_missing;
  logic         upper_missing;

  // Segment rows, one lower each cycle
  assign read_row = first_segment ? group_row : segment_row;

  always_ff @(posedge clk) begin
    if (reading) begin
      segment_row <= read_row - 20'd1;
      check_row   <= read_row;
    end
  end

  // Rows r and r + 1 share an address unless r is odd
  assign odd_read_address  = read_row[8:1];
  assign even_read_address = read_row[8:1] + 8'(read_row[0]);

  tdl_sram_256x128 u_even (
    .clk        (clk),
    .enable     (reading | write_even),
    .write      (write_even),
    .address    (reading ? even_read_address : even_address),
    .write_data (even_write_data),
    .read_data  (even_read_data)
  );

  tdl_sram_256x128 u_odd (
    .clk        (clk),
    .enable     (reading | write_odd),
    .write      (write_odd),
    .address    (reading ? odd_read_address : odd_address),
    .write_data (odd_write_data),
    .read_data  (odd_read_data)
  );

  // Reads and writes never share a cycle
  assert property (@(posedge clk) disable iff (!reset_n) ~(reading & (write_even | write_odd)));

  // The macro drives X after an idle cycle, so read data is taken only in the
  // cycle after a read
  tdl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    even_word <= even_read_data;
    odd_word  <= odd_read_data;
  end

  // Image window and presence
  assign upper_row     = check_row + 20'd1;
  assign lower_inside  = check_row < image_rows;
  assign upper_inside  = upper_row < image_rows;
  assign lower_present = (check_row < rows_written) & (rows_written - check_row <= 20'd512);
  assign upper_present = (upper_row < rows_written) & (rows_written - upper_row <= 20'd512);
  assign lower_missing = lower_inside & ~lower_present;
  assign upper_missing = upper_inside & ~upper_present;

  always_ff @(posedge clk) begin
    swap       <= check_row[0];
    zero_lower <= ~lower_inside;
    zero_upper <= ~upper_inside;
    blank      <= ~(lower_inside | upper_inside) | lower_missing | upper_missing;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= check_valid & (lower_missing | upper_missing);
    end
  end

endmodule
