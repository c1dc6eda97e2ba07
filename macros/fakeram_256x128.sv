// -----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model, plain overwrite
// -----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [255:0];

  // The read data changes 218 ps after the clock, as in the Liberty view, so
  // that a register capturing it on a gated clock in the same edge takes the
  // old word in a zero-delay simulation too. A read returns the old word on a
  // write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= #0.218 memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
