// -----------------------------------------------------------------------------
// fac_bank_sender.sv : two-beat output register for one link
// -----------------------------------------------------------------------------

module fac_bank_sender
  import fac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [HEADER_W-1:0] header,
  input  logic   [LINE_W-1:0] line,
  output logic                valid,
  output logic   [BEAT_W-1:0] data
);

  localparam int HALF_W  = HEADER_W / 2;
  localparam int LANES_W = LINE_W / 2;

  logic              second;
  logic [BEAT_W-1:0] hold;
  logic              hold_clk;
  logic              data_clk;

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      valid  <= 1'b0;
    end else begin
      second <= start;
      valid  <= start | second;
    end
  end

  // ---------------------------------------------------------------------------
  // Second beat
  // ---------------------------------------------------------------------------

  fac_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= {header[HEADER_W-1:HALF_W], line[LINE_W-1:LANES_W]};
    end
  end

  // ---------------------------------------------------------------------------
  // Output beat
  // ---------------------------------------------------------------------------

  fac_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (start | second | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data <= '0;
    end else if (start) begin
      data <= {header[HALF_W-1:0], line[LANES_W-1:0]};
    end else begin
      data <= hold;
    end
  end

endmodule
