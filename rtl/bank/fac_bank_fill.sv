// -----------------------------------------------------------------------------
// fac_bank_fill.sv : fill receiver with two line buffers
// -----------------------------------------------------------------------------

module fac_bank_fill
  import fac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               beat_valid,
  input  logic  [BEAT_W-1:0] beat_data,
  input  logic               pop,
  output logic               ready,
  output logic [TOKEN_W-1:0] token,
  output logic  [LINE_W-1:0] lanes
);

  localparam int LANES_W = LINE_W / 2;
  localparam int LOW_W   = TOKEN_W + LANES_W;
  localparam int BUFFERS = 2;

  // Two buffers are needed because a fill waits up to two cycles for its slot
  // and the next fill can start to arrive two cycles after the first.
  logic               odd_beat;
  logic               write_index;
  logic               read_index;
  logic [BUFFERS-1:0] full;
  logic   [LOW_W-1:0] low  [BUFFERS];
  logic [LANES_W-1:0] high [BUFFERS];

  // ---------------------------------------------------------------------------
  // Beat and buffer pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_beat    <= 1'b0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      if (beat_valid) begin
        odd_beat <= ~odd_beat;
      end
      if (beat_valid && odd_beat) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < BUFFERS; index++) begin : g_buffer
    logic               low_load;
    logic               high_load;
    logic               low_clk;
    logic               high_clk;
    logic   [LOW_W-1:0] low_entry;
    logic [LANES_W-1:0] high_entry;

    assign low_load  = beat_valid & ~odd_beat & (write_index == index[0]);
    assign high_load = beat_valid & odd_beat & (write_index == index[0]);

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
        low_entry <= {beat_data[LANES_W + FILL_TOKEN_LO +: TOKEN_W], beat_data[LANES_W-1:0]};
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_entry <= '0;
      end else begin
        high_entry <= beat_data[LANES_W-1:0];
      end
    end

    assign low[index]  = low_entry;
    assign high[index] = high_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[index] <= 1'b0;
      end else if (high_load) begin
        full[index] <= 1'b1;
      end else if (pop && read_index == index[0]) begin
        full[index] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest fill
  // ---------------------------------------------------------------------------

  assign ready = full[read_index];
  assign token = low[read_index][LOW_W-1:LANES_W];
  assign lanes = {high[read_index], low[read_index][LANES_W-1:0]};

endmodule
