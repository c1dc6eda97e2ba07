// -----------------------------------------------------------------------------
// fac_dram.sv : DRAM partition, miss records to DFI and fills
// -----------------------------------------------------------------------------

module fac_dram
  import fac_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic [DRAM_CFG_W-1:0]   dram_cfg,
  input  logic                    cfg_ready,
  output logic                    dram_ready,
  output logic                    miss_event,
  input  logic                    bank0_miss_valid,
  input  logic [BEAT_W-1:0]       bank0_miss_data,
  output logic                    bank0_miss_credit,
  output logic                    bank0_fill_valid,
  output logic [BEAT_W-1:0]       bank0_fill_data,
  input  logic                    bank1_miss_valid,
  input  logic [BEAT_W-1:0]       bank1_miss_data,
  output logic                    bank1_miss_credit,
  output logic                    bank1_fill_valid,
  output logic [BEAT_W-1:0]       bank1_fill_data,
  input  logic                    bank2_miss_valid,
  input  logic [BEAT_W-1:0]       bank2_miss_data,
  output logic                    bank2_miss_credit,
  output logic                    bank2_fill_valid,
  output logic [BEAT_W-1:0]       bank2_fill_data,
  input  logic                    bank3_miss_valid,
  input  logic [BEAT_W-1:0]       bank3_miss_data,
  output logic                    bank3_miss_credit,
  output logic                    bank3_fill_valid,
  output logic [BEAT_W-1:0]       bank3_fill_data,
  output logic                    dfi_init_start,
  input  logic                    dfi_init_complete,
  output logic                    dfi_cs,
  output logic [2:0]              dfi_cmd,
  output logic [DFI_BANK_W-1:0]   dfi_bank,
  output logic [DFI_ADDR_W-1:0]   dfi_address,
  output logic                    dfi_wrdata_en,
  output logic [DFI_DATA_W-1:0]   dfi_wrdata,
  output logic                    dfi_rddata_en,
  input  logic                    dfi_rddata_valid,
  input  logic [DFI_DATA_W-1:0]   dfi_rddata
);

  // ---------------------------------------------------------------------------
  // Reset and test
  // ---------------------------------------------------------------------------

  logic      reset_n;
  dram_cfg_t cfg;

  fac_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (reset_n)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;
  assign cfg      = dram_cfg_t'(dram_cfg);

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]              miss_valid;
  logic [BANKS-1:0][BEAT_W-1:0]  miss_data;
  logic [BANKS-1:0]              miss_credit;
  logic [BANKS-1:0]              fill_valid;
  logic [BANKS-1:0][BEAT_W-1:0]  fill_data;

  assign miss_valid[0]      = bank0_miss_valid;
  assign miss_data[0]       = bank0_miss_data;
  assign bank0_miss_credit = miss_credit[0];
  assign bank0_fill_valid  = fill_valid[0];
  assign bank0_fill_data   = fill_data[0];

  assign miss_valid[1]      = bank1_miss_valid;
  assign miss_data[1]       = bank1_miss_data;
  assign bank1_miss_credit = miss_credit[1];
  assign bank1_fill_valid  = fill_valid[1];
  assign bank1_fill_data   = fill_data[1];

  assign miss_valid[2]      = bank2_miss_valid;
  assign miss_data[2]       = bank2_miss_data;
  assign bank2_miss_credit = miss_credit[2];
  assign bank2_fill_valid  = fill_valid[2];
  assign bank2_fill_data   = fill_data[2];

  assign miss_valid[3]      = bank3_miss_valid;
  assign miss_data[3]       = bank3_miss_data;
  assign bank3_miss_credit = miss_credit[3];
  assign bank3_fill_valid  = fill_valid[3];
  assign bank3_fill_data   = fill_data[3];

  // ---------------------------------------------------------------------------
  // Staging and arbitration
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]             stage_valid;
  logic [BANKS-1:0][31:1]       stage_header;
  logic [BANKS-1:0][LINE_W-1:0] stage_data;
  logic [BANKS-1:0]             stage_pop;
  logic                         push;
  logic [1:0]                   push_bank;
  logic [31:1]                  push_header;
  logic                         evict_write;
  logic [4:0]                   evict_slot;
  logic [LINE_W-1:0]            evict_data;
  logic                         arbiter_block;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_stage
    fac_dram_stage u_stage (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .miss_valid    (miss_valid[bank]),
      .miss_data     (miss_data[bank]),
      .pop           (stage_pop[bank]),
      .record_valid  (stage_valid[bank]),
      .record_header (stage_header[bank]),
      .record_data   (stage_data[bank])
    );
  end

  fac_dram_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (reset_n),
    .dram_ready    (dram_ready),
    .block         (arbiter_block),
    .record_valid  (stage_valid),
    .record_header (stage_header),
    .record_data   (stage_data),
    .pop           (stage_pop),
    .push          (push),
    .push_bank     (push_bank),
    .push_header   (push_header),
    .evict_write   (evict_write),
    .evict_slot    (evict_slot),
    .evict_data    (evict_data),
    .miss_credit   (miss_credit),
    .miss_event    (miss_event)
  );

  // ---------------------------------------------------------------------------
  // Record queue and scheduler
  // ---------------------------------------------------------------------------

  logic        record_valid;
  logic [1:0]  record_bank;
  logic [31:1] record_header;
  logic        record_pop;
  logic        write_data_busy;
  logic        write_sent;
  logic        read_sent;
  logic [4:0]  sent_slot;

  fac_dram_queue u_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_bank   (push_bank),
    .push_header (push_header),
    .pop         (record_pop),
    .head_valid  (record_valid),
    .head_bank   (record_bank),
    .head_header (record_header)
  );

  fac_dram_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg               (cfg),
    .cfg_ready         (cfg_ready),
    .record_valid      (record_valid),
    .record_bank       (record_bank),
    .record_header     (record_header),
    .record_pop        (record_pop),
    .write_data_busy   (write_data_busy),
    .write_sent        (write_sent),
    .read_sent         (read_sent),
    .sent_slot         (sent_slot),
    .dram_ready        (dram_ready),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_cs            (dfi_cs),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address)
  );

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  fac_dram_evict u_evict (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .evict_write     (evict_write),
    .evict_slot      (evict_slot),
    .evict_data      (evict_data),
    .write_sent      (write_sent),
    .sent_slot       (sent_slot),
    .write_data_busy (write_data_busy),
    .arbiter_block   (arbiter_block),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .dfi_wrdata      (dfi_wrdata)
  );

  // ---------------------------------------------------------------------------
  // Read data and fills
  // ---------------------------------------------------------------------------

  logic              fill_write;
  logic [4:0]        fill_write_slot;
  logic [LINE_W-1:0] fill_write_data;
  logic              fill_ready;
  logic [4:0]        fill_slot;
  logic              fill_pop;

  fac_dram_read u_read (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .read_sent        (read_sent),
    .sent_slot        (sent_slot),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .fill_write       (fill_write),
    .fill_write_slot  (fill_write_slot),
    .fill_write_data  (fill_write_data),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_pop         (fill_pop)
  );

  fac_dram_fill u_fill (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fill_write      (fill_write),
    .fill_write_slot (fill_write_slot),
    .fill_write_data (fill_write_data),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_pop        (fill_pop),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data)
  );

endmodule
