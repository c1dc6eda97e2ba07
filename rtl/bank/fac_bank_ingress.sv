// -----------------------------------------------------------------------------
// fac_bank_ingress.sv : ingress queue and eject credit return
// -----------------------------------------------------------------------------

module fac_bank_ingress
  import fac_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic              credit_enable,
  input  logic              pop,
  output logic              credit,
  output logic              head_valid,
  output logic              head_read_clear,
  output logic [LANES-1:0]  head_mask,
  output logic [ADDR_W-1:0] head_line,
  output logic [LINE_W-1:0] head_lanes
);

  localparam int PTR_W   = $clog2(INGRESS_DEPTH);
  localparam int OWED_W  = $clog2(INGRESS_DEPTH + 1);
  localparam int LANES_W = LINE_W / 2;
  localparam int HIGH_W  = BEAT_W - NODE_W;

  // beat 1 with the destination removed
  localparam int HIGH_TYPE_HI = HIGH_W - 1;
  localparam int HIGH_TYPE_LO = HIGH_W - 2;
  localparam int HIGH_MASK_HI = HIGH_W - 3;
  localparam int HIGH_MASK_LO = HIGH_W - 2 - LANES;

  logic                     odd_beat;
  logic         [PTR_W-1:0] tail;
  logic         [PTR_W-1:0] head;
  logic        [OWED_W-1:0] owed;
  logic                     send_credit;
  logic [INGRESS_DEPTH-1:0] full;
  logic        [BEAT_W-1:0] low  [INGRESS_DEPTH];
  logic        [HIGH_W-1:0] high [INGRESS_DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_beat <= 1'b0;
      tail     <= '0;
      head     <= '0;
    end else begin
      if (beat_valid) begin
        odd_beat <= ~odd_beat;
      end
      if (beat_valid && odd_beat) begin
        tail <= (tail == PTR_W'(INGRESS_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == PTR_W'(INGRESS_DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < INGRESS_DEPTH; index++) begin : g_entry
    logic              low_load;
    logic              high_load;
    logic              low_clk;
    logic              high_clk;
    logic [BEAT_W-1:0] low_entry;
    logic [HIGH_W-1:0] high_entry;

    assign low_load  = beat_valid & ~odd_beat & (tail == PTR_W'(index));
    assign high_load = beat_valid & odd_beat & (tail == PTR_W'(index));

    fac_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (low_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    fac_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (high_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low_entry <= '0;
      end else begin
        low_entry <= beat_data;
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_entry <= '0;
      end else begin
        high_entry <= {beat_data[BEAT_W-1 -: 2], beat_data[HIGH_MASK_HI:0]};
      end
    end

    assign low[index]  = low_entry;
    assign high[index] = high_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[index] <= 1'b0;
      end else if (high_load) begin
        full[index] <= 1'b1;
      end else if (pop && head == PTR_W'(index)) begin
        full[index] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head fields
  // ---------------------------------------------------------------------------

  assign head_valid      = full[head];
  assign head_read_clear = high[head][HIGH_TYPE_HI:HIGH_TYPE_LO] == FLIT_READ_CLEAR;
  assign head_mask       = high[head][HIGH_MASK_HI:HIGH_MASK_LO];
  assign head_line       = {high[head][LANES_W +: ADDR_W - 16], low[head][LANES_W +: 16]};
  assign head_lanes      = {high[head][LANES_W-1:0], low[head][LANES_W-1:0]};

  // ---------------------------------------------------------------------------
  // Eject credits
  // ---------------------------------------------------------------------------

  // Every entry is owed from reset, so the first credits leave once the tag
  // sweep is done.
  assign send_credit = credit_enable & (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= OWED_W'(INGRESS_DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= owed + OWED_W'(pop) - OWED_W'(send_credit);
      credit <= send_credit;
    end
  end

endmodule
