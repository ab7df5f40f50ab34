// ============================================================================
// tdl_sequencer.sv    Shift start, segment pipeline, row writes, flags
// ============================================================================

module tdl_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        exposure_start,
  input  logic [19:0] hold_start_row,
  input  logic        sample_seen,
  input  logic [19:0] sample_row,
  input  logic        even_loaded,
  input  logic        odd_loaded,
  input  logic        underflow_found,
  input  logic        framing_error,
  input  logic [2:0]  flag_clears,
  output logic        shift_start,
  output logic [19:0] next_row,
  output logic        shift_idle,
  output logic        reading,
  output logic        first_segment,
  output logic        check_valid,
  output logic [3:0]  product_segment,
  output logic        level_valid,
  output logic        entry_load,
  output logic [3:0]  entry_segment,
  output logic [19:0] rows_written,
  output logic        write_even,
  output logic        write_odd,
  output logic [7:0]  even_address,
  output logic [7:0]  odd_address,
  output logic        underflow,
  output logic        overrun,
  output logic        framing
);

  // Lead-in of an exposure, first shift for image row -193
  localparam logic [19:0] LEAD_IN_SHIFTS = 20'd194;
  localparam logic [19:0] LEAD_IN_NEXT   = 20'hFFF3F;
  localparam logic [20:0] LEAD_IN_ROOM   = 21'd112;

  logic [4:0]  shift_timer;
  logic [19:0] last_row;
  logic [19:0] row_distance;
  logic        shift_due;
  logic [3:0]  read_segment;
  logic [3:0]  check_segment;
  logic [3:0]  data_segment;
  logic [3:0]  level_segment;
  logic        data_valid;
  logic        product_valid;
  logic        underflow_product;
  logic        underflow_level;
  logic [20:0] write_room;
  logic [20:0] room_after_writes;
  logic        write_slot;
  logic        head_odd;
  logic        head_loaded;
  logic        next_loaded;
  logic        head_room;
  logic        next_room;
  logic        write_head;
  logic        write_next;

  // Shift start
  assign row_distance = sample_row - last_row;
  assign shift_due    = sample_seen & enable & (row_distance != 20'd0) & ~row_distance[19];
  assign shift_idle   = shift_timer == 5'd0;
  assign shift_start  = shift_due & shift_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shift_timer <= 5'd0;
    end else if (shift_start) begin
      shift_timer <= 5'd19;
    end else if (!shift_idle) begin
      shift_timer <= shift_timer - 5'd1;
    end
  end

  // last_row is the stage row L, next_row the image row of the next shift.
  // The held start row is read under the copy qualifier, at the edge at
  // which the window is copied.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_row <= 20'd0;
      next_row <= LEAD_IN_NEXT;
    end else if (exposure_start) begin
      last_row <= hold_start_row - LEAD_IN_SHIFTS;
      next_row <= LEAD_IN_NEXT;
    end else if (shift_start) begin
      last_row <= last_row + 20'd1;
      next_row <= next_row + 20'd1;
    end
  end

  // Segment pipeline
  assign reading       = shift_timer >= 5'd4;
  assign first_segment = shift_timer == 5'd19;
  assign read_segment  = 4'd3 - shift_timer[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid   <= 1'b0;
      data_valid    <= 1'b0;
      product_valid <= 1'b0;
      level_valid   <= 1'b0;
      entry_load    <= 1'b0;
    end else begin
      check_valid   <= reading;
      data_valid    <= check_valid;
      product_valid <= data_valid;
      level_valid   <= product_valid;
      entry_load    <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_segment   <= read_segment;
    data_segment    <= check_segment;
    product_segment <= data_segment;
    level_segment   <= product_segment;
    entry_segment   <= level_segment;
  end

  // Row writes
  assign write_slot  = enable & ~reading;
  assign head_odd    = rows_written[0];
  assign head_loaded = head_odd ? odd_loaded : even_loaded;
  assign next_loaded = head_odd ? even_loaded : odd_loaded;
  assign head_room   = ~write_room[20] & (write_room != 21'd0);
  assign next_room   = ~write_room[20] & (write_room[19:1] != 19'd0);
  assign write_head  = write_slot & head_loaded & head_room;
  assign write_next  = write_head & next_loaded & next_room;
  assign write_even  = head_odd ? write_next : write_head;
  assign write_odd   = head_odd ? write_head : write_next;

  // write_room counts next_row + 305 - rows_written, so that the stall rule
  // is a sign and zero test
  assign room_after_writes = write_room - 21'(write_head) - 21'(write_next);

  always_ff @(posedge clk) begin
    if (!reset_n || exposure_start) begin
      rows_written <= 20'd0;
      even_address <= 8'd0;
      odd_address  <= 8'd0;
      write_room   <= LEAD_IN_ROOM;
    end else begin
      rows_written <= rows_written + 20'(write_head) + 20'(write_next);
      even_address <= even_address + 8'(write_even);
      odd_address  <= odd_address + 8'(write_odd);
      write_room   <= shift_start ? room_after_writes + 21'd1 : room_after_writes;
    end
  end

  // The stall rule keeps the room count from going negative
  assert property (@(posedge clk) disable iff (!reset_n) ~write_room[20]);

  // Error flags, underflow at the compare edge of its segment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      underflow_product <= 1'b0;
      underflow_level   <= 1'b0;
      underflow         <= 1'b0;
      overrun           <= 1'b0;
      framing           <= 1'b0;
    end else begin
      underflow_product <= underflow_found;
      underflow_level   <= underflow_product;
      underflow         <= underflow_level | (underflow & ~flag_clears[0]);
      overrun           <= (shift_start & (row_distance != 20'd1)) | (overrun & ~flag_clears[1]);
      framing           <= framing_error | (framing & ~flag_clears[2]);
    end
  end

endmodule
