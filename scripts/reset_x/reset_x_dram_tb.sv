// -----------------------------------------------------------------------------
// reset_x_dram_tb.sv : fac_dram and PHY model after reset, banks idle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_dram_tb;

  import fac_pkg::*;

  localparam realtime CLK_PERIOD   = 0.9375;
  localparam int      RESET_CYCLES = 8;

  // long enough for DRAM initialisation and the first refresh
  int unsigned check_cycles = 5000;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk          = 1'b0;
  logic rst_n        = 1'b0;
  logic clk_checking = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The synchroniser releases at the fourth rising edge after the pin rises.
  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    clk_checking = 1'b1;
    repeat (check_cycles) @(negedge clk);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Idle banks and reset configuration
  // ---------------------------------------------------------------------------

  logic [3:0]              miss_valid;
  logic [3:0][BEAT_W-1:0]  miss_data = '0;
  logic [3:0]              miss_credit;
  logic [3:0]              fill_valid;
  logic [3:0][BEAT_W-1:0]  fill_data;
  dram_cfg_t               dram_cfg;
  logic                    cfg_ready = 1'b0;

`ifdef RESET_X_BREAK_INPUT
  assign miss_valid = 4'b000x;
`else
  assign miss_valid = 4'b0000;
`endif

  initial begin
    dram_cfg.refresh_enable = 1'b1;
    dram_cfg.t_rp           = T_RP_RESET;
    dram_cfg.t_refi         = T_REFI_RESET;
    dram_cfg.t_rfc          = T_RFC_RESET;
    dram_cfg.t_rtw          = T_RTW_RESET;
    dram_cfg.t_wtr          = T_WTR_RESET;
    dram_cfg.t_rrd          = T_RRD_RESET;
    dram_cfg.t_wra_act      = T_WRA_ACT_RESET;
    dram_cfg.t_rda_act      = T_RDA_ACT_RESET;
    dram_cfg.t_rc           = T_RC_RESET;
    dram_cfg.t_rcd          = T_RCD_RESET;
  end

  // the configuration copy completes a few cycles after reset
  initial begin
    wait (clk_checking);
    repeat (8) @(negedge clk);
    cfg_ready = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // DRAM partition and PHY
  // ---------------------------------------------------------------------------

  logic                   dram_ready;
  logic                   miss_event;
  logic [3:0]             scan_out;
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

  fac_dram dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'b0000),
    .scan_out          (scan_out),
    .dram_cfg          (dram_cfg),
    .cfg_ready         (cfg_ready),
    .dram_ready        (dram_ready),
    .miss_event        (miss_event),
    .bank0_miss_valid  (miss_valid[0]),
    .bank0_miss_data   (miss_data[0]),
    .bank0_miss_credit (miss_credit[0]),
    .bank0_fill_valid  (fill_valid[0]),
    .bank0_fill_data   (fill_data[0]),
    .bank1_miss_valid  (miss_valid[1]),
    .bank1_miss_data   (miss_data[1]),
    .bank1_miss_credit (miss_credit[1]),
    .bank1_fill_valid  (fill_valid[1]),
    .bank1_fill_data   (fill_data[1]),
    .bank2_miss_valid  (miss_valid[2]),
    .bank2_miss_data   (miss_data[2]),
    .bank2_miss_credit (miss_credit[2]),
    .bank2_fill_valid  (fill_valid[2]),
    .bank2_fill_data   (fill_data[2]),
    .bank3_miss_valid  (miss_valid[3]),
    .bank3_miss_data   (miss_data[3]),
    .bank3_miss_credit (miss_credit[3]),
    .bank3_fill_valid  (fill_valid[3]),
    .bank3_fill_data   (fill_data[3]),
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

`ifdef RESET_X_BREAK_FORCE
  initial begin
    wait (clk_checking);
    repeat (16) @(negedge clk);
    force dut.dfi_cs = 1'bx;
    repeat (16) @(negedge clk);
    release dut.dfi_cs;
  end
`endif

  // ---------------------------------------------------------------------------
  // Bring-up progress
  // ---------------------------------------------------------------------------

  int unsigned cycle       = 0;
  int unsigned ready_cycle = 0;
  int unsigned commands    = 0;

  always @(posedge clk) begin
    if (clk_checking) begin
      cycle++;
      if (dram_ready === 1'b1 && ready_cycle == 0) begin
        ready_cycle = cycle;
      end
      if (dfi_cs === 1'b1) begin
        commands++;
      end
    end
  end

  final begin
    $display("RESET info    dram_ready at cycle %0d after release, %0d DFI commands", ready_cycle, commands);
  end

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------

  reset_x_watch #(.NAME("dram_ready"))     u_dram_ready     (clk, clk_checking, dram_ready);
  reset_x_watch #(.NAME("miss_event"))     u_miss_event     (clk, clk_checking, miss_event);
  reset_x_watch #(.NAME("bankN_miss_credit"), .WIDTH(4)) u_miss_credit (clk, clk_checking, miss_credit);
  reset_x_watch #(.NAME("bankN_fill_valid"),  .WIDTH(4)) u_fill_valid  (clk, clk_checking, fill_valid);
  reset_x_watch #(.NAME("dfi_init_start")) u_dfi_init_start (clk, clk_checking, dfi_init_start);
  reset_x_watch #(.NAME("dfi_cs"))         u_dfi_cs         (clk, clk_checking, dfi_cs);
  reset_x_watch #(.NAME("dfi_cmd"),     .WIDTH(3))          u_dfi_cmd     (clk, clk_checking, dfi_cmd);
  reset_x_watch #(.NAME("dfi_bank"),    .WIDTH(DFI_BANK_W)) u_dfi_bank    (clk, clk_checking, dfi_bank);
  reset_x_watch #(.NAME("dfi_address"), .WIDTH(DFI_ADDR_W)) u_dfi_address (clk, clk_checking, dfi_address);
  reset_x_watch #(.NAME("dfi_wrdata_en")) u_dfi_wrdata_en (clk, clk_checking, dfi_wrdata_en);
  reset_x_watch #(.NAME("dfi_rddata_en")) u_dfi_rddata_en (clk, clk_checking, dfi_rddata_en);

  reset_x_watch #(.NAME("bankN_fill_data"), .KIND("data"), .WIDTH(4 * BEAT_W)) u_fill_data (clk, clk_checking, fill_data);
  reset_x_watch #(.NAME("dfi_wrdata"), .KIND("data"), .WIDTH(DFI_DATA_W))    u_dfi_wrdata (clk, clk_checking, dfi_wrdata);
  reset_x_watch #(.NAME("scan_out"),   .KIND("data"), .WIDTH(4))             u_scan_out   (clk, clk_checking, scan_out);

endmodule
