// -----------------------------------------------------------------------------
// scan_flush_tb.sv : shift-mode flush of every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  // DUT, its ports and CHAINS, CYCLES, generated from the netlist
  `include "scan_harness.svh"

  localparam realtime SHIFT_PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Chains never mix clocks, so both clocks are driven from one source.
  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk     = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // one xorshift sequence per chain, the same in every run
  logic [31:0] pattern_state [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // At each falling edge the next bit is driven and scan_out is recorded
  // just after it, so a chain of N flops returns the bit of line k at line
  // k + N, and a chain without flops at line k.
  integer log_file;
  string  log_name;

  initial begin
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "scan_flush.log";
    end
    log_file = $fopen(log_name, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // Resets are pulsed as a tester would, although test_mode holds the
    // synchronised resets inactive throughout.
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    scan_in   = '0;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern_state[chain] = xorshift(pattern_state[chain]);
        scan_in[chain]       = pattern_state[chain][31];
      end
      #0.001;
      $fdisplay(log_file, "%0d %b %b", cycle, scan_in, scan_out);
    end

    $fclose(log_file);
    $finish;
  end

endmodule
