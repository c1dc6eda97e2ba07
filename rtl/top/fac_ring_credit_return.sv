// -----------------------------------------------------------------------------
// fac_ring_credit_return.sv : input credits owed upstream for one class
// -----------------------------------------------------------------------------

module fac_ring_credit_return
  import fac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_ready,
  input  logic [1:0]  freed,
  output logic        credit_pulse
);

  localparam int COUNT_W = $clog2(RING_FIFO_DEPTH + 1);

  logic [COUNT_W-1:0] owed;

  // The whole buffer is owed from reset and is returned once the
  // configuration copy is complete, one credit a cycle.
  assign credit_pulse = cfg_ready && ((owed != '0) || (freed != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(RING_FIFO_DEPTH);
    end else begin
      owed <= owed + COUNT_W'(freed) - COUNT_W'(credit_pulse);
    end
  end

endmodule
