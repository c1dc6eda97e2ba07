// -----------------------------------------------------------------------------
// fac_bank.sv : bank partition, two-way write-back accumulate cache
// -----------------------------------------------------------------------------

module fac_bank
  import fac_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic        [3:0] scan_in,
  output logic        [3:0] scan_out,
  input  logic              eject_valid,
  input  logic [BEAT_W-1:0] eject_data,
  output logic              eject_credit,
  output logic              resp_valid,
  output logic [BEAT_W-1:0] resp_data,
  input  logic              resp_credit,
  output logic              miss_valid,
  output logic [BEAT_W-1:0] miss_data,
  input  logic              miss_credit,
  input  logic              fill_valid,
  input  logic [BEAT_W-1:0] fill_data
);

  localparam int LANES_W = LINE_W / 2;

  logic               sync_rst_n;

  logic               eject_valid_q;
  logic  [BEAT_W-1:0] eject_data_q;
  logic               fill_valid_q;
  logic  [BEAT_W-1:0] fill_data_q;
  logic               resp_credit_q;
  logic               miss_credit_q;

  logic               head_valid;
  logic               head_read_clear;
  logic   [LANES-1:0] head_mask;
  logic  [ADDR_W-1:0] head_line;
  logic  [LINE_W-1:0] head_lanes;
  logic               head_pop;
  logic               sweep_done;

  logic               fill_ready;
  logic [TOKEN_W-1:0] fill_token;
  logic  [LINE_W-1:0] fill_lanes;
  logic               fill_pop;

  logic               tag_enable;
  logic               tag_write;
  logic   [SET_W-1:0] tag_address;
  logic        [63:0] tag_write_data;
  logic        [63:0] tag_read_data;

  logic               data_enable;
  logic               data_write;
  logic     [SET_W:0] data_address;
  logic  [LINE_W-1:0] data_read;

  logic               select_load;
  logic               keep;
  logic               forward;
  logic               line_enable;
  logic               addend_load;
  logic               addend_fill;
  logic               addend_zero;
  logic               sum_load;
  logic  [LINE_W-1:0] sum;
  logic  [LINE_W-1:0] line;

  logic                resp_start;
  logic [HEADER_W-1:0] resp_header;
  logic                miss_start;
  logic [HEADER_W-1:0] miss_header;

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------

  fac_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (sync_rst_n)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      eject_valid_q <= 1'b0;
      eject_data_q  <= '0;
      fill_valid_q  <= 1'b0;
      fill_data_q   <= '0;
      resp_credit_q <= 1'b0;
      miss_credit_q <= 1'b0;
    end else begin
      eject_valid_q <= eject_valid;
      eject_data_q  <= eject_data;
      fill_valid_q  <= fill_valid;
      fill_data_q   <= fill_data;
      resp_credit_q <= resp_credit;
      miss_credit_q <= miss_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress queue and fill receiver
  // ---------------------------------------------------------------------------

  fac_bank_ingress u_ingress (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (eject_valid_q),
    .beat_data       (eject_data_q),
    .credit_enable   (sweep_done),
    .pop             (head_pop),
    .credit          (eject_credit),
    .head_valid      (head_valid),
    .head_read_clear (head_read_clear),
    .head_mask       (head_mask),
    .head_line       (head_line),
    .head_lanes      (head_lanes)
  );

  fac_bank_fill u_fill (
    .clk        (clk),
    .rst_n      (sync_rst_n),
    .scan_en    (scan_en),
    .beat_valid (fill_valid_q),
    .beat_data  (fill_data_q),
    .pop        (fill_pop),
    .ready      (fill_ready),
    .token      (fill_token),
    .lanes      (fill_lanes)
  );

  // ---------------------------------------------------------------------------
  // Slot pipeline control
  // ---------------------------------------------------------------------------

  fac_bank_control u_control (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .head_valid      (head_valid),
    .head_read_clear (head_read_clear),
    .head_line       (head_line),
    .head_requester  (head_lanes[NODE_W-1:0]),
    .head_pop        (head_pop),
    .fill_ready      (fill_ready),
    .fill_token      (fill_token),
    .fill_pop        (fill_pop),
    .resp_credit     (resp_credit_q),
    .miss_credit     (miss_credit_q),
    .sweep_done      (sweep_done),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_address     (tag_address),
    .tag_write_data  (tag_write_data),
    .tag_read_data   (tag_read_data),
    .data_enable     (data_enable),
    .data_write      (data_write),
    .data_address    (data_address),
    .select_load     (select_load),
    .keep            (keep),
    .forward         (forward),
    .line_enable     (line_enable),
    .addend_load     (addend_load),
    .addend_fill     (addend_fill),
    .addend_zero     (addend_zero),
    .sum_load        (sum_load),
    .resp_start      (resp_start),
    .resp_header     (resp_header),
    .miss_start      (miss_start),
    .miss_header     (miss_header)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  fac_sram_128x64 u_tag_sram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  fac_sram_256x128 u_data_low_sram (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (sum[LANES_W-1:0]),
    .read_data  (data_read[LANES_W-1:0])
  );

  fac_sram_256x128 u_data_high_sram (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (sum[LINE_W-1:LANES_W]),
    .read_data  (data_read[LINE_W-1:LANES_W])
  );

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  fac_bank_datapath u_datapath (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .scan_en     (scan_en),
    .select_load (select_load),
    .keep        (keep),
    .forward     (forward),
    .line_enable (line_enable),
    .addend_load (addend_load),
    .addend_fill (addend_fill),
    .addend_zero (addend_zero),
    .queue_mask  (head_mask),
    .queue_lanes (head_lanes),
    .fill_lanes  (fill_lanes),
    .sum_load    (sum_load),
    .read_data   (data_read),
    .sum         (sum),
    .line        (line)
  );

  // ---------------------------------------------------------------------------
  // Response and miss record senders
  // ---------------------------------------------------------------------------

  fac_bank_sender u_resp_sender (
    .clk     (clk),
    .rst_n   (sync_rst_n),
    .scan_en (scan_en),
    .start   (resp_start),
    .header  (resp_header),
    .line    (line),
    .valid   (resp_valid),
    .data    (resp_data)
  );

  fac_bank_sender u_miss_sender (
    .clk     (clk),
    .rst_n   (sync_rst_n),
    .scan_en (scan_en),
    .start   (miss_start),
    .header  (miss_header),
    .line    (line),
    .valid   (miss_valid),
    .data    (miss_data)
  );

endmodule
