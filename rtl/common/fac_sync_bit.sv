// -----------------------------------------------------------------------------
// fac_sync_bit.sv : two-stage synchroniser for one level signal
// -----------------------------------------------------------------------------

module fac_sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d_async,
  output logic q
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= d_async;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule
