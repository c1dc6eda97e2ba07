// -----------------------------------------------------------------------------
// fac_ring_east.sv : east edge registers of the ring port
// -----------------------------------------------------------------------------

module fac_ring_east
  import fac_pkg::*;
  import fac_ring_class_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ring stop side
  input  logic                    stop_valid,
  input  logic [FLIT_W-1:0]       stop_flit,
  output logic [RING_CLASSES-1:0] downstream_credit,

  // ring pins
  output logic                    ring_out_valid,
  output logic [FLIT_W-1:0]       ring_out_flit,
  input  logic [RING_CLASSES-1:0] ring_out_credit
);

  logic                    out_valid_q;
  logic [FLIT_W-1:0]       out_flit_q;
  logic [RING_CLASSES-1:0] out_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_flit_q   <= '0;
      out_credit_q <= '0;
    end else begin
      out_valid_q  <= stop_valid;
      out_flit_q   <= stop_flit;
      out_credit_q <= ring_out_credit;
    end
  end

  assign ring_out_valid    = out_valid_q;
  assign ring_out_flit     = out_flit_q;
  assign downstream_credit = out_credit_q;

endmodule
