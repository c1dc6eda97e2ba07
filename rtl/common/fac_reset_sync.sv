// -----------------------------------------------------------------------------
// fac_reset_sync.sv : reset synchroniser with two plain stages
// -----------------------------------------------------------------------------

module fac_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_first;
  logic sync_second;
  logic hold_first;
  logic hold_second;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // The two stages below have no asynchronous clear, so that the reset
  // reaches the synchronous reset inputs of the logic on a clock edge only.
  always_ff @(posedge clk) begin
    hold_first  <= sync_second;
    hold_second <= hold_first;
  end

  // forced inactive in test mode
  assign rst_n = hold_second | test_mode;

endmodule
