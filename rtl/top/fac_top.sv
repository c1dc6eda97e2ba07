// -----------------------------------------------------------------------------
// fac_top.sv : ring stop, configuration node and partitions
// -----------------------------------------------------------------------------

module fac_top
  import fac_pkg::*;
  import fac_ring_class_pkg::*;
(
  input  logic                    clk,
  input  logic                    cfg_clk,
  input  logic                    rst_n,
  input  logic                    cfg_rst_n,

  // ring, west
  input  logic                    ring_in_valid,
  input  logic [FLIT_W-1:0]       ring_in_flit,
  output logic [RING_CLASSES-1:0] ring_in_credit,

  // ring, east
  output logic                    ring_out_valid,
  output logic [FLIT_W-1:0]       ring_out_flit,
  input  logic [RING_CLASSES-1:0] ring_out_credit,

  // configuration ring
  input  logic                    cfg_in_valid,
  input  logic [CFG_W-1:0]        cfg_in_data,
  output logic                    cfg_out_valid,
  output logic [CFG_W-1:0]        cfg_out_data,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [23:0]             scan_in,
  output logic [23:0]             scan_out
);

  localparam int TRANSFER_W = int'(REG_T_RP) + 1 + 2 * NODE_W + DRAM_CFG_W;
  localparam int STATUS_W   = 4 * 16 + 2;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic clk_rst_n;
  logic cfg_clk_rst_n;

  fac_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (clk_rst_n)
  );

  fac_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_clk_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic                   config_live;
  logic                   transfer_request;
  logic [TRANSFER_W-1:0]  transfer_data;
  logic                   transfer_acknowledge;
  logic                   copy_needed;
  logic                   clk_live;
  logic                   status_request;
  logic [STATUS_W-1:0]    status_data;
  logic                   status_acknowledge;
  logic                   accumulate_event;
  logic                   read_clear_event;
  logic                   miss_event;
  logic [1:0]             drops;
  logic                   dram_ready;
  logic [NODE_W-1:0]      node_id;
  logic [NODE_W-1:0]      next_node_id;
  dram_cfg_t              dram_cfg;
  logic                   cfg_ready;

  fac_cfg_node #(
    .TRANSFER_W (TRANSFER_W),
    .STATUS_W   (STATUS_W)
  ) u_cfg_node (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_clk_rst_n),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_data          (cfg_in_data),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_data         (cfg_out_data),
    .config_live          (config_live),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .copy_needed          (copy_needed),
    .clk_live             (clk_live),
    .status_request       (status_request),
    .status_data          (status_data),
    .status_acknowledge   (status_acknowledge)
  );

  fac_cfg_shadow #(
    .TRANSFER_W (TRANSFER_W),
    .STATUS_W   (STATUS_W)
  ) u_cfg_shadow (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .config_live          (config_live),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .copy_needed          (copy_needed),
    .clk_live             (clk_live),
    .status_request       (status_request),
    .status_data          (status_data),
    .status_acknowledge   (status_acknowledge),
    .accumulate_event     (accumulate_event),
    .read_clear_event     (read_clear_event),
    .miss_event           (miss_event),
    .drops                (drops),
    .dram_ready           (dram_ready),
    .node_id              (node_id),
    .next_node_id         (next_node_id),
    .dram_cfg             (dram_cfg),
    .cfg_ready            (cfg_ready)
  );

  // ---------------------------------------------------------------------------
  // Ring stop
  // ---------------------------------------------------------------------------

  logic                          west_valid;
  logic [FLIT_W-1:0]             west_flit;
  logic                          west_for_node;
  logic                          west_next_local;
  logic                          west_below_node;
  logic                          west_next_wrap;
  logic                          west_no_node;
  logic [1:0]                    west_bank;
  logic [RING_CLASSES-1:0]       credit_return;
  logic                          stop_valid;
  logic [FLIT_W-1:0]             stop_flit;
  logic [RING_CLASSES-1:0]       downstream_credit;
  logic [BANKS-1:0]              eject_valid;
  logic [BANKS-1:0][BEAT_W-1:0]  eject_data;
  logic [BANKS-1:0]              eject_credit;
  logic [BANKS-1:0]              resp_valid;
  logic [BANKS-1:0][BEAT_W-1:0]  resp_data;
  logic [BANKS-1:0]              resp_credit;

  fac_ring_west u_ring_west (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .node_id         (node_id),
    .next_node_id    (next_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_in_credit  (ring_in_credit),
    .west_valid      (west_valid),
    .west_flit       (west_flit),
    .west_for_node   (west_for_node),
    .west_next_local (west_next_local),
    .west_below_node (west_below_node),
    .west_next_wrap  (west_next_wrap),
    .west_no_node    (west_no_node),
    .west_bank       (west_bank),
    .credit_return   (credit_return)
  );

  fac_ring_stop u_ring_stop (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .cfg_ready         (cfg_ready),
    .node_id           (node_id),
    .next_node_id      (next_node_id),
    .west_valid        (west_valid),
    .west_flit         (west_flit),
    .west_for_node     (west_for_node),
    .west_next_local   (west_next_local),
    .west_below_node   (west_below_node),
    .west_next_wrap    (west_next_wrap),
    .west_no_node      (west_no_node),
    .west_bank         (west_bank),
    .credit_return     (credit_return),
    .stop_valid        (stop_valid),
    .stop_flit         (stop_flit),
    .downstream_credit (downstream_credit),
    .eject_valid       (eject_valid),
    .eject_data        (eject_data),
    .eject_credit      (eject_credit),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .resp_credit       (resp_credit),
    .accumulate_event  (accumulate_event),
    .read_clear_event  (read_clear_event),
    .drops             (drops)
  );

  fac_ring_east u_ring_east (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .stop_valid        (stop_valid),
    .stop_flit         (stop_flit),
    .downstream_credit (downstream_credit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .ring_out_credit   (ring_out_credit)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]              miss_valid;
  logic [BANKS-1:0][BEAT_W-1:0]  miss_data;
  logic [BANKS-1:0]              miss_credit;
  logic [BANKS-1:0]              fill_valid;
  logic [BANKS-1:0][BEAT_W-1:0]  fill_data;

  fac_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .eject_valid  (eject_valid[0]),
    .eject_data   (eject_data[0]),
    .eject_credit (eject_credit[0]),
    .resp_valid   (resp_valid[0]),
    .resp_data    (resp_data[0]),
    .resp_credit  (resp_credit[0]),
    .miss_valid   (miss_valid[0]),
    .miss_data    (miss_data[0]),
    .miss_credit  (miss_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_data    (fill_data[0])
  );

  fac_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .eject_valid  (eject_valid[1]),
    .eject_data   (eject_data[1]),
    .eject_credit (eject_credit[1]),
    .resp_valid   (resp_valid[1]),
    .resp_data    (resp_data[1]),
    .resp_credit  (resp_credit[1]),
    .miss_valid   (miss_valid[1]),
    .miss_data    (miss_data[1]),
    .miss_credit  (miss_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_data    (fill_data[1])
  );

  fac_bank u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .eject_valid  (eject_valid[2]),
    .eject_data   (eject_data[2]),
    .eject_credit (eject_credit[2]),
    .resp_valid   (resp_valid[2]),
    .resp_data    (resp_data[2]),
    .resp_credit  (resp_credit[2]),
    .miss_valid   (miss_valid[2]),
    .miss_data    (miss_data[2]),
    .miss_credit  (miss_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_data    (fill_data[2])
  );

  fac_bank u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .eject_valid  (eject_valid[3]),
    .eject_data   (eject_data[3]),
    .eject_credit (eject_credit[3]),
    .resp_valid   (resp_valid[3]),
    .resp_data    (resp_data[3]),
    .resp_credit  (resp_credit[3]),
    .miss_valid   (miss_valid[3]),
    .miss_data    (miss_data[3]),
    .miss_credit  (miss_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_data    (fill_data[3])
  );

  // ---------------------------------------------------------------------------
  // DRAM partition and PHY
  // ---------------------------------------------------------------------------

  logic                   dfi_init_start;
  logic                   dfi_init_complete;
  logic                   dfi_cs;
  logic [2:0]             dfi_cmd;
  logic [DFI_BANK_W-1:0]  dfi_bank;
  logic [DFI_ADDR_W-1:0]  dfi_address;
  logic                   dfi_wrdata_en;
  logic [DFI_DATA_W-1:0]  dfi_wrdata;
  logic                   dfi_rddata_en;
  logic                   dfi_rddata_valid;
  logic [DFI_DATA_W-1:0]  dfi_rddata;

  fac_dram u_dram (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .dram_cfg           (dram_cfg),
    .cfg_ready          (cfg_ready),
    .dram_ready         (dram_ready),
    .miss_event         (miss_event),
    .bank0_miss_valid   (miss_valid[0]),
    .bank0_miss_data    (miss_data[0]),
    .bank0_miss_credit  (miss_credit[0]),
    .bank0_fill_valid   (fill_valid[0]),
    .bank0_fill_data    (fill_data[0]),
    .bank1_miss_valid   (miss_valid[1]),
    .bank1_miss_data    (miss_data[1]),
    .bank1_miss_credit  (miss_credit[1]),
    .bank1_fill_valid   (fill_valid[1]),
    .bank1_fill_data    (fill_data[1]),
    .bank2_miss_valid   (miss_valid[2]),
    .bank2_miss_data    (miss_data[2]),
    .bank2_miss_credit  (miss_credit[2]),
    .bank2_fill_valid   (fill_valid[2]),
    .bank2_fill_data    (fill_data[2]),
    .bank3_miss_valid   (miss_valid[3]),
    .bank3_miss_data    (miss_data[3]),
    .bank3_miss_credit  (miss_credit[3]),
    .bank3_fill_valid   (fill_valid[3]),
    .bank3_fill_data    (fill_data[3]),
    .dfi_init_start     (dfi_init_start),
    .dfi_init_complete  (dfi_init_complete),
    .dfi_cs             (dfi_cs),
    .dfi_cmd            (dfi_cmd),
    .dfi_bank           (dfi_bank),
    .dfi_address        (dfi_address),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_rddata_en      (dfi_rddata_en),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .dfi_rddata         (dfi_rddata)
  );

  dram_phy u_phy (
    .clk               (clk),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_cs            (dfi_cs),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains (20 to 22 on clk, 23 on cfg_clk) are stitched in the
  // flow, so their outputs are tied low here.
  assign scan_out[23:20] = 4'b0000;

endmodule
