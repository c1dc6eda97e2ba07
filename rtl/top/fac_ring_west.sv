// -----------------------------------------------------------------------------
// fac_ring_west.sv : west edge registers of the ring port
// -----------------------------------------------------------------------------

module fac_ring_west
  import fac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // applied configuration
  input  logic [NODE_W-1:0]    node_id,
  input  logic [NODE_W-1:0]    next_node_id,

  // ring pins
  input  logic                 ring_in_valid,
  input  logic [FLIT_W-1:0]    ring_in_flit,
  output logic [CLASSES-1:0]   ring_in_credit,

  // ring stop side
  output logic                 west_valid,
  output logic [FLIT_W-1:0]    west_flit,
  output logic                 west_for_node,
  output logic                 west_next_local,
  output logic [1:0]           west_bank,
  input  logic [CLASSES-1:0]   credit_return
);

  logic                 in_valid_q;
  logic [FLIT_W-1:0]    in_flit_q;
  logic                 in_for_node_q;
  logic                 in_next_local_q;
  logic [1:0]           in_bank_q;
  logic [CLASSES-1:0]   in_credit_q;

  // The destination compares and the bank hash are made here, from the pins,
  // so that the ring stop's decisions start from registers. A new node ID
  // therefore applies one cycle later to the flit already in this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q      <= 1'b0;
      in_flit_q       <= '0;
      in_for_node_q   <= 1'b0;
      in_next_local_q <= 1'b0;
      in_bank_q       <= '0;
      in_credit_q     <= '0;
    end else begin
      in_valid_q      <= ring_in_valid;
      in_flit_q       <= ring_in_flit;
      in_for_node_q   <= ring_in_flit[DEST_HI:DEST_LO] == node_id;
      in_next_local_q <= ring_in_flit[DEST_HI:DEST_LO] == next_node_id;
      in_bank_q       <= bank_of(ring_in_flit[ADDR_HI:ADDR_LO]);
      in_credit_q     <= credit_return;
    end
  end

  assign west_valid      = in_valid_q;
  assign west_flit       = in_flit_q;
  assign west_for_node   = in_for_node_q;
  assign west_next_local = in_next_local_q;
  assign west_bank       = in_bank_q;
  assign ring_in_credit  = in_credit_q;

endmodule
