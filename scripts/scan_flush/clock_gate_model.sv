// -----------------------------------------------------------------------------
// clock_gate_model.sv : ASAP7 ICG model, latch before the AND
// -----------------------------------------------------------------------------

module clock_gate_latch_posedge (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
