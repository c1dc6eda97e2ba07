// -----------------------------------------------------------------------------
// fac_cases_tb.sv : directed runs of the protocol counterexamples
// -----------------------------------------------------------------------------

module fac_cases_tb;

  import fac_pkg::*;
  import fac_ref_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns;
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                ring_in_valid   = 1'b0;
  logic [FLIT_W-1:0]   ring_in_flit    = '0;
  logic [CLASSES-1:0]  ring_in_credit;
  logic                ring_out_valid;
  logic [FLIT_W-1:0]   ring_out_flit;
  logic [CLASSES-1:0]  ring_out_credit = '0;
  logic                cfg_in_valid    = 1'b0;
  logic [CFG_W-1:0]    cfg_in_data     = '0;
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

  // ===========================================================================
  // Lines and nodes
  // ===========================================================================

  // bank 0, set 0, tags 5, 10, 15 and 17
  localparam address_t LINE_A = 19'h00a00;
  localparam address_t LINE_B = 19'h01400;
  localparam address_t LINE_C = 19'h01e00;
  localparam address_t LINE_X = 19'h02200;

  // reset values of NODE_ID and NEXT_NODE_ID
  localparam logic [2:0] THIS_NODE = 3'd0;
  localparam logic [2:0] NEXT_NODE = 3'd1;
  localparam logic [2:0] REQUESTER = 3'd3;

  // A round trip through the DRAM takes 300 cycles at the reset timing. The
  // extra 300 cover an all-bank refresh (T_RFC 299) falling inside it.
  localparam int MISS_WAIT = 600;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int     errors          = 0;
  longint watchdog_cycles = 30000;
  string  test_name;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    end
  endfunction

  function automatic void conclude();
    $display("run %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog after %0d cycles", watchdog_cycles));
      conclude();
    end
  end

  // ===========================================================================
  // Upstream stop
  // ===========================================================================

  int     west_credits [CLASSES] = '{0, 0, 0};
  flit_t  west_queue [$];
  longint west_sent [$];

  function automatic line_t random_lanes();
    line_t lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[LANE_W*lane +: LANE_W] = $urandom;
    end
    return lanes;
  endfunction

  function automatic flit_t random_flit();
    flit_t flit;
    for (int word = 0; word < FLIT_W / 32; word++) begin
      flit[32*word +: 32] = $urandom;
    end
    return flit;
  endfunction

  // Every flit is injected here and needs two credits of its class.
  always @(posedge clk) begin
    int class_index;

    ring_in_valid <= 1'b0;
    ring_in_flit  <= random_flit();

    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        west_credits[c] = 0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (ring_in_credit[c]) begin
          west_credits[c]++;
          if (west_credits[c] > RING_FIFO_DEPTH) begin
            error($sformatf("ring_in_credit class %0d returned beyond %0d", c, RING_FIFO_DEPTH));
          end
        end
      end

      if (west_queue.size() != 0) begin
        class_index = class_of(west_queue[0], THIS_NODE);
        if (west_credits[class_index] >= 2) begin
          ring_in_valid <= 1'b1;
          ring_in_flit  <= west_queue.pop_front();
          west_credits[class_index]--;
          west_sent.push_back(cycle);
        end
      end
    end
  end

  // ===========================================================================
  // Downstream stop
  // ===========================================================================

  int    east_held [CLASSES]  = '{0, 0, 0};
  int    east_owed [CLASSES]  = '{0, 0, 0};
  bit    east_drain [CLASSES] = '{1, 1, 1};
  flit_t forward_expect [$];
  flit_t response_expect [$];
  int    forwarded_seen       = 0;
  int    responses_seen       = 0;

  function automatic void check_response(input flit_t flit, input int visible);
    if (visible < 2) begin
      error($sformatf("local response for line %05h left with %0d response credits",
                      line_address_of(flit), visible));
    end
    if (response_expect.size() == 0) begin
      error($sformatf("unexpected response %072h", flit));
      return;
    end
    if (flit !== response_expect[0]) begin
      error($sformatf("response line %05h: expected %072h seen %072h",
                      line_address_of(response_expect[0]), response_expect[0], flit));
    end
    void'(response_expect.pop_front());
    responses_seen++;
  endfunction

  // A credit on ring_out_credit in this cycle has not yet reached the
  // design, so it is left out of the count that the design may spend.
  always @(posedge clk) begin
    logic [CLASSES-1:0] credit;
    int                 class_index;
    int                 visible;

    credit = '0;

    if (ring_out_valid) begin
      class_index = class_of(ring_out_flit, NEXT_NODE);
      visible     = east_held[class_index] - int'(ring_out_credit[class_index]);
      if (visible < 1) begin
        error($sformatf("ring_out flit of class %0d without a credit", class_index));
      end
      east_held[class_index]--;
      if (east_drain[class_index]) begin
        east_owed[class_index]++;
      end
      if (kind_of(ring_out_flit) != FLIT_RESPONSE) begin
        error($sformatf("unexpected request on ring_out %072h", ring_out_flit));
      end else if (forward_expect.size() != 0 && ring_out_flit === forward_expect[0]) begin
        void'(forward_expect.pop_front());
        forwarded_seen++;
      end else begin
        check_response(ring_out_flit, visible);
      end
    end

    for (int c = 0; c < CLASSES; c++) begin
      if (east_owed[c] > 0) begin
        credit[c] = 1'b1;
        east_owed[c]--;
        east_held[c]++;
      end
    end
    ring_out_credit <= credit;
  end

  // ===========================================================================
  // Configuration ring
  // ===========================================================================

  logic [CFG_W:0]   cfg_stream [$];
  logic [CFG_W-1:0] cfg_seen [$];

  always @(posedge cfg_clk) begin
    logic [CFG_W:0] word;
    cfg_in_valid <= 1'b0;
    cfg_in_data  <= 16'($urandom);
    if (cfg_stream.size() != 0) begin
      word = cfg_stream.pop_front();
      cfg_in_valid <= word[CFG_W];
      cfg_in_data  <= word[CFG_W-1:0];
    end
    if (cfg_out_valid) begin
      cfg_seen.push_back(cfg_out_data);
    end
  end

  task automatic cfg_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    header = {CFG_OP_READ, 3'd0, 3'd0, address};
    cfg_seen.delete();
    cfg_stream.push_back({1'b1, header});
    cfg_stream.push_back({1'b1, 16'($urandom)});
    cfg_stream.push_back({1'b0, 16'h0000});
    repeat (8) @(negedge cfg_clk);
    value = 'x;
    if (cfg_seen.size() != 2) begin
      error($sformatf("read of register %02h returned %0d words", address, cfg_seen.size()));
    end else if (cfg_seen[0] !== {CFG_OP_DONE, header[13:0]}) begin
      error($sformatf("read of register %02h returned header %04h", address, cfg_seen[0]));
    end else begin
      value = cfg_seen[1];
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic line_t lane_zero(input int value);
    line_t lanes;
    lanes             = '0;
    lanes[LANE_W-1:0] = LANE_W'(value);
    return lanes;
  endfunction

  // Lanes 1 to 7 carry noise, which the mask must keep out of the line.
  task automatic accumulate(input address_t line, input int value);
    line_t lanes;
    lanes             = random_lanes();
    lanes[LANE_W-1:0] = LANE_W'(value);
    west_queue.push_back(make_flit(FLIT_ACCUMULATE, THIS_NODE, 8'h01, line, lanes));
  endtask

  task automatic read_clear(input address_t line, input int expected);
    line_t lanes;
    lanes      = random_lanes();
    lanes[2:0] = REQUESTER;
    west_queue.push_back(make_flit(FLIT_READ_CLEAR, THIS_NODE, 8'($urandom), line, lanes));
    response_expect.push_back(make_flit(FLIT_RESPONSE, REQUESTER, 8'hff, line, lane_zero(expected)));
  endtask

  task automatic forward_response(input logic [2:0] destination);
    flit_t flit;
    flit = make_flit(FLIT_RESPONSE, destination, 8'hff, address_t'($urandom), random_lanes());
    west_queue.push_back(flit);
    forward_expect.push_back(flit);
  endtask

  task automatic sent_all();
    while (west_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic settle();
    sent_all();
    wait_cycles(MISS_WAIT);
  endtask

  task automatic wait_responses(input int limit);
    int waited;
    waited = 0;
    sent_all();
    while (response_expect.size() != 0 || forward_expect.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("%0d responses and %0d forwarded responses outstanding after %0d cycles",
                        response_expect.size(), forward_expect.size(), limit));
        conclude();
      end
    end
  endtask

  // The last group must have left on consecutive cycles, or the sequence
  // was not driven as written.
  task automatic check_back_to_back(input int count, input string what);
    int last;
    int span;
    last = west_sent.size() - 1;
    span = int'(west_sent[last] - west_sent[last - count + 1]) + 1;
    if (span != count) begin
      error($sformatf("%s took %0d cycles on ring_in, expected %0d", what, span, count));
    end
  endtask

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  // The downstream credits are returned only once the ring stop grants its
  // own, because a pulse that reaches it in reset is lost.
  task automatic bring_up(input int response_credits);
    logic [15:0] status;
    int          attempts;

    wait_cycles(16);
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;

    attempts = 0;
    while (west_credits[0] != RING_FIFO_DEPTH || west_credits[1] != RING_FIFO_DEPTH
           || west_credits[2] != RING_FIFO_DEPTH) begin
      @(negedge clk);
      attempts++;
      if (attempts > 5000) begin
        error("ring_in_credit not full after reset");
        conclude();
      end
    end
    east_owed[CLASS_LOCAL]    = RING_FIFO_DEPTH;
    east_owed[CLASS_TRANSIT]  = RING_FIFO_DEPTH;
    east_owed[CLASS_RESPONSE] = response_credits;

    // STATUS: copy complete and DRAM ready
    attempts = 0;
    do begin
      cfg_read(REG_STATUS, status);
      attempts++;
      if (attempts > 100) begin
        error($sformatf("STATUS reads %04h after reset", status));
        conclude();
      end
    end while (status !== 16'h0003);
  endtask

  // credits back to full once the ring is idle
  task automatic check_idle();
    wait_cycles(20);
    for (int c = 0; c < CLASSES; c++) begin
      if (west_credits[c] != RING_FIFO_DEPTH) begin
        error($sformatf("west credits of class %0d at %0d, expected %0d", c, west_credits[c],
                        RING_FIFO_DEPTH));
      end
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // fill_before_eviction
  // ---------------------------------------------------------------------------

  // The read of A must follow both write beats of A's eviction on DFI. The
  // ports see it through A's fill: a read that overtakes the write data
  // brings back 0 instead of 1, and A then reads 1 instead of 2.
  task automatic run_fill_before_eviction();
    bring_up(RING_FIFO_DEPTH);

    accumulate(LINE_A, 1);
    accumulate(LINE_B, 1);
    settle();

    // C evicts A, then A evicts B
    accumulate(LINE_C, 1);
    accumulate(LINE_A, 1);
    sent_all();
    check_back_to_back(2, "C and A");
    settle();

    read_clear(LINE_A, 2);
    read_clear(LINE_B, 1);
    read_clear(LINE_C, 1);
    wait_responses(5000);
  endtask

  // ---------------------------------------------------------------------------
  // token_reuse
  // ---------------------------------------------------------------------------

  task automatic run_token_reuse();
    bring_up(RING_FIFO_DEPTH);

    for (int index = 0; index < 12; index++) begin
      accumulate(line_of(2'd0, SET_W'(index + 1), TAG_W'(3)), index + 1);
    end
    sent_all();
    check_back_to_back(12, "twelve misses");
    settle();

    for (int index = 0; index < 12; index++) begin
      read_clear(line_of(2'd0, SET_W'(index + 1), TAG_W'(3)), index + 1);
    end
    wait_responses(8000);
  endtask

  // ---------------------------------------------------------------------------
  // response_one_credit
  // ---------------------------------------------------------------------------

  task automatic run_response_one_credit();
    east_drain[CLASS_RESPONSE] = 1'b0;
    bring_up(1);

    accumulate(LINE_A, 1);
    accumulate(LINE_B, 1);
    settle();

    read_clear(LINE_A, 1);
    read_clear(LINE_B, 1);
    forward_response(3'd5);
    sent_all();

    // the forwarded response takes the single credit
    wait_cycles(40);
    if (forwarded_seen != 1) begin
      error("forwarded response held with one response credit downstream");
    end

    // responses of this node wait for two credits
    wait_cycles(400);
    if (responses_seen != 0) begin
      error($sformatf("%0d local responses left without two response credits", responses_seen));
    end
    if (response_expect.size() != 2) begin
      error("read-and-clear responses lost");
    end

    east_owed[CLASS_RESPONSE] = 3;
    wait_responses(200);
    wait_cycles(4);
    if (east_held[CLASS_RESPONSE] != 1) begin
      error($sformatf("%0d response credits left downstream, expected 1",
                      east_held[CLASS_RESPONSE]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // clear_forwards_value
  // ---------------------------------------------------------------------------

  // The write of A on DFI must carry 3 in lane 0. The ports see it when A is
  // read back from DRAM by the final read-and-clear.
  task automatic run_clear_forwards_value();
    bring_up(RING_FIFO_DEPTH);

    // X least recently used
    accumulate(LINE_A, 5);
    accumulate(LINE_X, 1);
    settle();
    accumulate(LINE_A, 0);

    // B evicts X and stays fill-pending
    accumulate(LINE_B, 1);
    sent_all();
    wait_cycles(20);

    // read-and-clear, add and eviction of A in consecutive slots
    read_clear(LINE_A, 5);
    accumulate(LINE_A, 3);
    accumulate(LINE_C, 1);
    sent_all();
    check_back_to_back(3, "read-and-clear of A, A and C");
    settle();

    read_clear(LINE_A, 3);
    read_clear(LINE_B, 1);
    read_clear(LINE_C, 1);
    read_clear(LINE_X, 1);
    wait_responses(5000);
  endtask

  // ---------------------------------------------------------------------------
  // victim_forwarding
  // ---------------------------------------------------------------------------

  // The write of A on DFI must carry 8 in lane 0. The ports see it when A is
  // read back from DRAM by the final read-and-clear.
  task automatic run_victim_forwarding();
    bring_up(RING_FIFO_DEPTH);

    // X least recently used
    accumulate(LINE_A, 5);
    accumulate(LINE_X, 1);
    settle();
    accumulate(LINE_A, 0);

    // B evicts X and stays fill-pending
    accumulate(LINE_B, 1);
    sent_all();
    wait_cycles(20);

    // C evicts A in the slot after A was written
    accumulate(LINE_A, 3);
    accumulate(LINE_C, 1);
    sent_all();
    check_back_to_back(2, "A and C");
    settle();

    read_clear(LINE_A, 8);
    read_clear(LINE_B, 1);
    read_clear(LINE_C, 1);
    read_clear(LINE_X, 1);
    wait_responses(5000);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fill_before_eviction";
    end

    case (test_name)
      "fill_before_eviction": run_fill_before_eviction();
      "token_reuse":          run_token_reuse();
      "response_one_credit":  run_response_one_credit();
      "clear_forwards_value": run_clear_forwards_value();
      "victim_forwarding":    run_victim_forwarding();
      default:                error($sformatf("unknown test %s", test_name));
    endcase
    check_idle();
    conclude();
  end

endmodule
