// -----------------------------------------------------------------------------
// fac_bank_datapath.sv : lane adders, sum register and forwarding
// -----------------------------------------------------------------------------

module fac_bank_datapath
  import fac_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              select_load,
  input  logic              keep,
  input  logic              forward,
  input  logic              line_enable,
  input  logic              addend_load,
  input  logic              addend_fill,
  input  logic              addend_zero,
  input  logic [LANES-1:0]  queue_mask,
  input  logic [LINE_W-1:0] queue_lanes,
  input  logic [LINE_W-1:0] fill_lanes,
  input  logic              sum_load,
  input  logic [LINE_W-1:0] read_data,
  output logic [LINE_W-1:0] sum,
  output logic [LINE_W-1:0] line
);

  logic              forward_keep;
  logic              read_keep;
  logic              forward_line;
  logic              read_line;
  logic [LINE_W-1:0] addend_next;
  logic [LINE_W-1:0] addend;
  logic [LINE_W-1:0] sum_next;
  logic              addend_clk;
  logic              sum_clk;

  // ---------------------------------------------------------------------------
  // Source selects
  // ---------------------------------------------------------------------------

  // The selects are decoded a cycle ahead so that only an AND-OR and the adder
  // follow the SRAM output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_keep <= 1'b0;
      read_keep    <= 1'b0;
      forward_line <= 1'b0;
      read_line    <= 1'b0;
    end else if (select_load) begin
      forward_keep <= keep & forward;
      read_keep    <= keep & ~forward;
      forward_line <= line_enable & forward;
      read_line    <= line_enable & ~forward;
    end
  end

  // ---------------------------------------------------------------------------
  // Masked addends
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_addend
    logic take;

    assign take = queue_mask[lane] & ~addend_zero;
    assign addend_next[lane*LANE_W +: LANE_W] = addend_fill ? fill_lanes[lane*LANE_W +: LANE_W] : (queue_lanes[lane*LANE_W +: LANE_W] & {LANE_W{take}});
  end

  fac_clock_gate u_addend_gate (
    .clk       (clk),
    .enable    (addend_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    if (!rst_n) begin
      addend <= '0;
    end else begin
      addend <= addend_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane adders
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_W-1:0] base;

    assign base = (sum[lane*LANE_W +: LANE_W] & {LANE_W{forward_keep}}) | (read_data[lane*LANE_W +: LANE_W] & {LANE_W{read_keep}});
    assign sum_next[lane*LANE_W +: LANE_W] = base + addend[lane*LANE_W +: LANE_W];
  end

  // ---------------------------------------------------------------------------
  // Sum register
  // ---------------------------------------------------------------------------

  // Gated rather than enabled, to keep a load mux off the adder path.
  fac_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Line value for responses and victims
  // ---------------------------------------------------------------------------

  assign line = (sum & {LINE_W{forward_line}}) | (read_data & {LINE_W{read_line}});

endmodule
