// -----------------------------------------------------------------------------
// reset_x_top_tb.sv : fac_top outputs and links after both resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_top_tb;

  import fac_pkg::*;
  import fac_ring_class_pkg::*;

  localparam realtime CLK_PERIOD   = 0.9375;
  localparam realtime CFG_PERIOD   = 5.0;
  localparam int      RESET_CYCLES = 8;

  // long enough for the configuration copy, DRAM initialisation and the
  // first refresh
  int unsigned check_cycles = 5000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk          = 1'b0;
  logic cfg_clk      = 1'b0;
  logic rst_n        = 1'b0;
  logic cfg_rst_n    = 1'b0;
  logic clk_checking = 1'b0;
  logic cfg_checking = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // Both resets are held for eight cfg_clk periods and released together.
  // Each synchroniser releases at the fourth rising edge of its own clock
  // after the pin rises.
  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n);
    repeat (4) @(posedge clk);
    clk_checking = 1'b1;
    repeat (check_cycles) @(negedge clk);
    $finish;
  end

  initial begin
    wait (cfg_rst_n);
    repeat (4) @(posedge cfg_clk);
    cfg_checking = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Idle ring and configuration ring
  // ---------------------------------------------------------------------------

  logic                ring_in_valid;
  logic [FLIT_W-1:0]   ring_in_flit    = '0;
  logic [RING_CLASSES-1:0] ring_out_credit = '0;
  logic                cfg_in_valid    = 1'b0;
  logic [CFG_W-1:0]    cfg_in_data     = '0;

`ifdef RESET_X_BREAK_INPUT
  assign ring_in_valid = 1'bx;
`else
  assign ring_in_valid = 1'b0;
`endif

  // the downstream stop returns its full count of each class
  initial begin
    wait (clk_checking);
    repeat (8) @(negedge clk);
    ring_out_credit = '1;
    repeat (RING_FIFO_DEPTH) @(negedge clk);
    ring_out_credit = '0;
  end

  // ---------------------------------------------------------------------------
  // Top
  // ---------------------------------------------------------------------------

  logic [RING_CLASSES-1:0] ring_in_credit;
  logic                ring_out_valid;
  logic [FLIT_W-1:0]   ring_out_flit;
  logic                cfg_out_valid;
  logic [CFG_W-1:0]    cfg_out_data;
  logic [23:0]         scan_out;

  fac_top dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .ring_out_credit (ring_out_credit),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

`ifdef RESET_X_BREAK_FORCE
  initial begin
    wait (clk_checking);
    repeat (16) @(negedge clk);
    force dut.ring_out_valid = 1'bx;
    repeat (16) @(negedge clk);
    release dut.ring_out_valid;
  end
`endif

  // ---------------------------------------------------------------------------
  // Bring-up progress
  // ---------------------------------------------------------------------------

  int unsigned cycle          = 0;
  int unsigned copy_cycle     = 0;
  int unsigned ready_cycle    = 0;
  int unsigned credits_back   = 0;
  int unsigned commands       = 0;

  always @(posedge clk) begin
    if (clk_checking) begin
      cycle++;
      if (dut.u_dram.cfg_ready === 1'b1 && copy_cycle == 0) begin
        copy_cycle = cycle;
      end
      if (dut.u_dram.dram_ready === 1'b1 && ready_cycle == 0) begin
        ready_cycle = cycle;
      end
      if (dut.u_dram.dfi_cs === 1'b1) begin
        commands++;
      end
      for (int index = 0; index < RING_CLASSES; index++) begin
        credits_back += ring_in_credit[index] === 1'b1;
      end
    end
  end

  final begin
    $display("RESET info    configuration copy at cycle %0d, dram_ready at cycle %0d after release", copy_cycle,
             ready_cycle);
    $display("RESET info    %0d ring credits returned upstream, %0d DFI commands", credits_back, commands);
  end

  // ---------------------------------------------------------------------------
  // Watched outputs and partition links
  // ---------------------------------------------------------------------------

  reset_x_watch #(.NAME("ring_in_credit"), .WIDTH(RING_CLASSES)) u_ring_in_credit (clk, clk_checking, ring_in_credit);
  reset_x_watch #(.NAME("ring_out_valid")) u_ring_out_valid (clk, clk_checking, ring_out_valid);
  reset_x_watch #(.NAME("cfg_out_valid"))  u_cfg_out_valid  (cfg_clk, cfg_checking, cfg_out_valid);

  // valid and credit of each bank link, eject, response, miss and fill in
  // that order
  reset_x_watch #(.NAME("u_bank0 links"), .WIDTH(7)) u_bank0_links (clk, clk_checking,
    {dut.u_bank0.eject_valid, dut.u_bank0.eject_credit, dut.u_bank0.resp_valid, dut.u_bank0.resp_credit,
     dut.u_bank0.miss_valid, dut.u_bank0.miss_credit, dut.u_bank0.fill_valid});
  reset_x_watch #(.NAME("u_bank1 links"), .WIDTH(7)) u_bank1_links (clk, clk_checking,
    {dut.u_bank1.eject_valid, dut.u_bank1.eject_credit, dut.u_bank1.resp_valid, dut.u_bank1.resp_credit,
     dut.u_bank1.miss_valid, dut.u_bank1.miss_credit, dut.u_bank1.fill_valid});
  reset_x_watch #(.NAME("u_bank2 links"), .WIDTH(7)) u_bank2_links (clk, clk_checking,
    {dut.u_bank2.eject_valid, dut.u_bank2.eject_credit, dut.u_bank2.resp_valid, dut.u_bank2.resp_credit,
     dut.u_bank2.miss_valid, dut.u_bank2.miss_credit, dut.u_bank2.fill_valid});
  reset_x_watch #(.NAME("u_bank3 links"), .WIDTH(7)) u_bank3_links (clk, clk_checking,
    {dut.u_bank3.eject_valid, dut.u_bank3.eject_credit, dut.u_bank3.resp_valid, dut.u_bank3.resp_credit,
     dut.u_bank3.miss_valid, dut.u_bank3.miss_credit, dut.u_bank3.fill_valid});

  reset_x_watch #(.NAME("u_dram.cfg_ready"))      u_cfg_ready      (clk, clk_checking, dut.u_dram.cfg_ready);
  reset_x_watch #(.NAME("u_dram.dram_ready"))     u_dram_ready     (clk, clk_checking, dut.u_dram.dram_ready);
  reset_x_watch #(.NAME("u_dram.miss_event"))     u_miss_event     (clk, clk_checking, dut.u_dram.miss_event);
  reset_x_watch #(.NAME("u_dram.dfi_init_start")) u_dfi_init_start (clk, clk_checking, dut.u_dram.dfi_init_start);
  reset_x_watch #(.NAME("u_dram.dfi_cs"))         u_dfi_cs         (clk, clk_checking, dut.u_dram.dfi_cs);
  reset_x_watch #(.NAME("u_dram.dfi_cmd"), .WIDTH(3)) u_dfi_cmd    (clk, clk_checking, dut.u_dram.dfi_cmd);
  reset_x_watch #(.NAME("u_dram.dfi_bank"), .WIDTH(DFI_BANK_W)) u_dfi_bank (clk, clk_checking, dut.u_dram.dfi_bank);
  reset_x_watch #(.NAME("u_dram.dfi_address"), .WIDTH(DFI_ADDR_W)) u_dfi_address (clk, clk_checking,
    dut.u_dram.dfi_address);
  reset_x_watch #(.NAME("u_dram.dfi_wrdata_en"))  u_dfi_wrdata_en  (clk, clk_checking, dut.u_dram.dfi_wrdata_en);
  reset_x_watch #(.NAME("u_dram.dfi_rddata_en"))  u_dfi_rddata_en  (clk, clk_checking, dut.u_dram.dfi_rddata_en);

  reset_x_watch #(.NAME("ring_out_flit"), .KIND("data"), .WIDTH(FLIT_W)) u_ring_out_flit (clk, clk_checking,
    ring_out_flit);
  reset_x_watch #(.NAME("cfg_out_data"), .KIND("data"), .WIDTH(CFG_W)) u_cfg_out_data (cfg_clk, cfg_checking,
    cfg_out_data);
  reset_x_watch #(.NAME("scan_out"), .KIND("data"), .WIDTH(24)) u_scan_out (clk, clk_checking, scan_out);

endmodule
