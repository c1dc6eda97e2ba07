// -----------------------------------------------------------------------------
// fac_ring_credit.sv : downstream credit counter for one class
// -----------------------------------------------------------------------------

module fac_ring_credit
  import fac_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  credit_in,
  input  logic  take,
  output logic  can_send
);

  localparam int COUNT_W = $clog2(RING_FIFO_DEPTH + 1);

  logic [COUNT_W-1:0] count;

  // The flag uses the registered count and the registered credit pulse only,
  // so that a returned credit can be spent in the cycle after it arrives.
  assign can_send = (count != '0) || credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(credit_in) - COUNT_W'(take);
    end
  end

endmodule
