// -----------------------------------------------------------------------------
// fac_ring_west.sv : west edge registers of the ring port
// -----------------------------------------------------------------------------

module fac_ring_west
  import fac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ring pins
  input  logic                 ring_in_valid,
  input  logic [FLIT_W-1:0]    ring_in_flit,
  output logic [CLASSES-1:0]   ring_in_credit,

  // ring stop side
  output logic                 west_valid,
  output logic [FLIT_W-1:0]    west_flit,
  input  logic [CLASSES-1:0]   credit_return
);

  logic                 in_valid_q;
  logic [FLIT_W-1:0]    in_flit_q;
  logic [CLASSES-1:0]   in_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      in_flit_q   <= '0;
      in_credit_q <= '0;
    end else begin
      in_valid_q  <= ring_in_valid;
      in_flit_q   <= ring_in_flit;
      in_credit_q <= credit_return;
    end
  end

  assign west_valid     = in_valid_q;
  assign west_flit      = in_flit_q;
  assign ring_in_credit = in_credit_q;

endmodule
