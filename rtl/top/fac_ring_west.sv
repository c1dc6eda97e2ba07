// -----------------------------------------------------------------------------
// fac_ring_west.sv : west edge registers of the ring port
// -----------------------------------------------------------------------------

module fac_ring_west
  import fac_pkg::*;
  import fac_ring_class_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // applied configuration
  input  logic [NODE_W-1:0]       node_id,
  input  logic [NODE_W-1:0]       next_node_id,

  // ring pins
  input  logic                    ring_in_valid,
  input  logic [FLIT_W-1:0]       ring_in_flit,
  output logic [RING_CLASSES-1:0] ring_in_credit,

  // ring stop side
  output logic                    west_valid,
  output logic [FLIT_W-1:0]       west_flit,
  output logic                    west_for_node,
  output logic                    west_next_local,
  output logic                    west_below_node,
  output logic                    west_next_wrap,
  output logic                    west_no_node,
  output logic [1:0]              west_bank,
  input  logic [RING_CLASSES-1:0] credit_return
);

  logic                    in_valid_q;
  logic [FLIT_W-1:0]       in_flit_q;
  logic                    in_for_node_q;
  logic                    in_next_local_q;
  logic                    in_below_node_q;
  logic                    in_next_wrap_q;
  logic                    in_no_node_q;
  logic [1:0]              in_bank_q;
  logic [RING_CLASSES-1:0] in_credit_q;
  logic [NODE_W-1:0]       in_destination;
  logic                    next_wrap;
  logic                    no_node;

  assign in_destination = ring_in_flit[DEST_HI:DEST_LO];

  // response class toward the next node
  always_comb begin
    {next_wrap, no_node} = response_route(in_destination, node_id, next_node_id);
  end

  // The destination compares and the bank hash are made here, from the pins,
  // so that the ring stop's decisions start from registers. A new node ID
  // therefore applies one cycle later to the flit already in this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q      <= 1'b0;
      in_flit_q       <= '0;
      in_for_node_q   <= 1'b0;
      in_next_local_q <= 1'b0;
      in_below_node_q <= 1'b0;
      in_next_wrap_q  <= 1'b0;
      in_no_node_q    <= 1'b0;
      in_bank_q       <= '0;
      in_credit_q     <= '0;
    end else begin
      in_valid_q      <= ring_in_valid;
      in_flit_q       <= ring_in_flit;
      in_for_node_q   <= in_destination == node_id;
      in_next_local_q <= in_destination == next_node_id;
      in_below_node_q <= in_destination < node_id;
      in_next_wrap_q  <= next_wrap;
      in_no_node_q    <= no_node;
      in_bank_q       <= bank_of(ring_in_flit[ADDR_HI:ADDR_LO]);
      in_credit_q     <= credit_return;
    end
  end

  assign west_valid      = in_valid_q;
  assign west_flit       = in_flit_q;
  assign west_for_node   = in_for_node_q;
  assign west_next_local = in_next_local_q;
  assign west_below_node = in_below_node_q;
  assign west_next_wrap  = in_next_wrap_q;
  assign west_no_node    = in_no_node_q;
  assign west_bank       = in_bank_q;
  assign ring_in_credit  = in_credit_q;

endmodule
