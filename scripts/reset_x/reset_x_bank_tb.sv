// -----------------------------------------------------------------------------
// reset_x_bank_tb.sv : fac_bank outputs after reset, inputs idle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_bank_tb;

  import fac_pkg::*;

  localparam realtime CLK_PERIOD   = 0.9375;
  localparam int      RESET_CYCLES = 8;

  int unsigned check_cycles = 2000;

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
  // Idle inputs
  // ---------------------------------------------------------------------------

  logic              eject_valid;
  logic [BEAT_W-1:0] eject_data  = '0;
  logic              resp_credit = 1'b0;
  logic              miss_credit = 1'b0;
  logic              fill_valid  = 1'b0;
  logic [BEAT_W-1:0] fill_data   = '0;

`ifdef RESET_X_BREAK_INPUT
  assign eject_valid = 1'bx;
`else
  assign eject_valid = 1'b0;
`endif

  // the top's response credit and the DRAM partition's miss credits
  initial begin
    wait (clk_checking);
    repeat (200) @(negedge clk);
    resp_credit = 1'b1;
    miss_credit = 1'b1;
    @(negedge clk);
    resp_credit = 1'b0;
    repeat (MISS_CREDITS - 1) @(negedge clk);
    miss_credit = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Bank
  // ---------------------------------------------------------------------------

  logic              eject_credit;
  logic              resp_valid;
  logic [BEAT_W-1:0] resp_data;
  logic              miss_valid;
  logic [BEAT_W-1:0] miss_data;
  logic [3:0]        scan_out;

  fac_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .eject_valid  (eject_valid),
    .eject_data   (eject_data),
    .eject_credit (eject_credit),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_credit  (resp_credit),
    .miss_valid   (miss_valid),
    .miss_data    (miss_data),
    .miss_credit  (miss_credit),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data)
  );

`ifdef RESET_X_BREAK_FORCE
  initial begin
    wait (clk_checking);
    repeat (16) @(negedge clk);
    force dut.miss_valid = 1'bx;
    repeat (16) @(negedge clk);
    release dut.miss_valid;
  end
`endif

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------

  reset_x_watch #(.NAME("eject_credit")) u_eject_credit (clk, clk_checking, eject_credit);
  reset_x_watch #(.NAME("resp_valid"))   u_resp_valid   (clk, clk_checking, resp_valid);
  reset_x_watch #(.NAME("miss_valid"))   u_miss_valid   (clk, clk_checking, miss_valid);

  reset_x_watch #(.NAME("resp_data"), .KIND("data"), .WIDTH(BEAT_W)) u_resp_data (clk, clk_checking, resp_data);
  reset_x_watch #(.NAME("miss_data"), .KIND("data"), .WIDTH(BEAT_W)) u_miss_data (clk, clk_checking, miss_data);
  reset_x_watch #(.NAME("scan_out"),  .KIND("data"), .WIDTH(4))      u_scan_out  (clk, clk_checking, scan_out);

endmodule
