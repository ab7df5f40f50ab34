// ============================================================================
// tdl_reset_sync.sv    Reset synchronizer of one domain
// ============================================================================

// Two chains take the reset pin. Both release at the second rising edge
// after the pin rises.
//
// reset_n is asserted at the first rising edge after the pin falls: the
// pin sets the first stage at once, and the last stage, which has no
// asynchronous clear, takes it at an edge. Every register, every
// synchronous reset and every clock-gate enable of the domain uses
// reset_n, so each of them sees one decision at each edge.
//
// port_gate_n falls at once with the pin, through the asynchronous clear
// of both stages. It gates the outputs pixel_ready and entry_valid and
// clears the entry-row data registers, and reaches no control register or
// clock-gate enable. A domain without such a port leaves it open, and
// synthesis removes its chain.
//
// The first stage of reset_n is set by the pin and holds the inverted
// level. A cleared first stage would equal the port gate's, and synthesis
// would merge the two, giving one first stage with two loads.
//
// The flops with an asynchronous clear or set stay out of the scan chains,
// and reset_n is scanned like any other register.
module tdl_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n,
  output logic port_gate_n
);

  logic reset_stage;
  logic gate_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_stage <= 1'b1;
    end else begin
      reset_stage <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_n <= ~reset_stage;
  end

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      gate_stage  <= 1'b0;
      port_gate_n <= 1'b0;
    end else begin
      gate_stage  <= 1'b1;
      port_gate_n <= gate_stage;
    end
  end

endmodule
