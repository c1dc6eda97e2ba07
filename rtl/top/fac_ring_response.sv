// -----------------------------------------------------------------------------
// fac_ring_response.sv : response buffer entry reserved for one bank
// -----------------------------------------------------------------------------

module fac_ring_response
  import fac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cfg_ready,

  // bank link
  input  logic               resp_valid,
  input  logic [BEAT_W-1:0]  resp_data,
  output logic               resp_credit,

  // east merge
  output logic               full,
  input  logic               select,
  output logic [FLIT_W-1:0]  flit
);

  localparam int HALF_HDR  = HEADER_W / 2;
  localparam int HALF_LINE = LINE_W / 2;

  logic                second_beat_q;
  logic                full_q;
  logic                credit_owed_q;
  logic                credit_q;
  logic [1:0]          half_enable;
  logic [1:0]          half_clk;
  logic [BEAT_W-1:0]   first_half;
  logic [BEAT_W-1:0]   second_half;

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
      full_q        <= 1'b0;
    end else begin
      if (resp_valid) begin
        second_beat_q <= !second_beat_q;
      end
      if (resp_valid && second_beat_q) begin
        full_q <= 1'b1;
      end else if (select) begin
        full_q <= 1'b0;
      end
    end
  end

  // Gated halves, held open during reset for the synchronous clear
  assign half_enable[0] = (resp_valid && !second_beat_q) || !rst_n;
  assign half_enable[1] = (resp_valid && second_beat_q) || !rst_n;

  fac_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (half_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (half_clk[0])
  );

  fac_clock_gate u_gate_second (
    .clk       (clk),
    .enable    (half_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (half_clk[1])
  );

  always_ff @(posedge half_clk[0]) begin
    if (!rst_n) begin
      first_half <= '0;
    end else begin
      first_half <= resp_data;
    end
  end

  always_ff @(posedge half_clk[1]) begin
    if (!rst_n) begin
      second_half <= '0;
    end else begin
      second_half <= resp_data;
    end
  end

  assign full = full_q;
  assign flit = {second_half[BEAT_W-1 -: HALF_HDR],
                 first_half[BEAT_W-1 -: HALF_HDR],
                 second_half[HALF_LINE-1:0],
                 first_half[HALF_LINE-1:0]};

  // ---------------------------------------------------------------------------
  // Response credit
  // ---------------------------------------------------------------------------

  // The first credit is owed from reset and is granted once the
  // configuration copy is complete, well after the bank leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed_q <= 1'b1;
      credit_q      <= 1'b0;
    end else begin
      credit_q      <= credit_owed_q && cfg_ready;
      credit_owed_q <= select || (credit_owed_q && !cfg_ready);
    end
  end

  assign resp_credit = credit_q;

endmodule
