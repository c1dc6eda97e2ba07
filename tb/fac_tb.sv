// -----------------------------------------------------------------------------
// fac_tb.sv : self-checking top-level testbench of fac_top
// -----------------------------------------------------------------------------

module fac_tb;

  import fac_pkg::*;
  import fac_ring_class_pkg::*;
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

  localparam realtime CFG_PERIOD_NS = 5.0;

  initial begin
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle     = 0;
  longint cfg_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // The neighbours release their reset through the same four stages as the
  // design, so both ends of a link leave reset on the same edge.
  logic ring_sync_first = 1'b0;
  logic ring_sync_second = 1'b0;
  logic ring_hold_first = 1'b0;
  logic neighbour_rst_n = 1'b0;
  logic neighbour_rst_q = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_sync_first  <= 1'b0;
      ring_sync_second <= 1'b0;
    end else begin
      ring_sync_first  <= 1'b1;
      ring_sync_second <= ring_sync_first;
    end
  end

  always @(posedge clk) begin
    ring_hold_first <= ring_sync_second;
    neighbour_rst_n <= ring_hold_first;
    neighbour_rst_q <= neighbour_rst_n;
  end

  logic cfg_sync_first = 1'b0;
  logic cfg_sync_second = 1'b0;
  logic cfg_hold_first = 1'b0;
  logic cfg_node_rst_n = 1'b0;
  logic cfg_node_rst_q = 1'b0;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_sync_first  <= 1'b0;
      cfg_sync_second <= 1'b0;
    end else begin
      cfg_sync_first  <= 1'b1;
      cfg_sync_second <= cfg_sync_first;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_hold_first <= cfg_sync_second;
    cfg_node_rst_n <= cfg_hold_first;
    cfg_node_rst_q <= cfg_node_rst_n;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                ring_in_valid;
  logic [FLIT_W-1:0]   ring_in_flit;
  logic [RING_CLASSES-1:0] ring_in_credit;
  logic                ring_out_valid;
  logic [FLIT_W-1:0]   ring_out_flit;
  logic [RING_CLASSES-1:0] ring_out_credit;
  logic                cfg_in_valid;
  logic [CFG_W-1:0]    cfg_in_data;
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
  // Scoreboard state
  // ===========================================================================

  fac_ref_model model = new();

  logic [2:0] dut_node  = 3'd0;
  logic [2:0] next_node = 3'd1;

  int     errors          = 0;
  bit     checks_on       = 1'b0;
  longint watchdog_cycles = 200000;
  string  test_name;

  typedef struct {
    flit_t  flit;
    bit     forwarded;
  } send_item_t;

  typedef struct {
    flit_t  flit;
    longint in_cycle;
    longint responses_before;
  } pass_item_t;

  typedef struct {
    int     line;
    logic [2:0] requester;
    line_t  result;
    bit     known;
    longint in_cycle;
  } response_item_t;

  // queued upstream, and expected downstream, by class at this stop
  send_item_t     up_queue [RING_CLASSES][$];
  int             up_turn = 0;
  pass_item_t     transit_expect [$];
  pass_item_t     forward_expect [RING_CLASSES][$];
  response_item_t response_expect [$];

  int  transit_serial   = 0;
  int  forward_serial   = 0;

  // counts
  int  sent_local       = 0;
  int  sent_transit     = 0;
  int  sent_forward     = 0;
  int  sent_dropped     = 0;
  int  response_drops   = 0;
  int  checked_transit  = 0;
  int  checked_forward  = 0;
  int  checked_response = 0;
  int  lost_in_reset    = 0;
  longint responses_out = 0;
  longint response_history [64];

  // throughput window
  bit     measuring       = 1'b0;
  int     measured        = 0;
  longint first_send      = 0;
  longint last_send       = 0;

  // pass-through latency
  bit     latency_check   = 1'b0;
  int     latency_base    = 3;
  int     latency_last    = 0;
  int     latency_max     = 0;
  longint response_latency = 0;

  // arrival of every local response, and the first ring credit after rst_n
  typedef struct {
    int     line;
    longint cycle;
  } arrival_t;

  arrival_t arrivals [$];
  longint   credit_cycle = 0;
  bit       credit_seen  = 1'b0;

  // entry times of local accumulates, for the age of status counts
  bit      entry_times_on = 1'b0;
  realtime accumulate_entry [$];

  // back-pressure seen, per class
  longint west_blocked [RING_CLASSES];
  longint east_empty   [RING_CLASSES];
  longint credits_in_cfg_reset = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    end
  endfunction

  function automatic void conclude();
    $display("counts: local %0d transit %0d forwarded %0d dropped %0d, local responses dropped %0d",
             sent_local, sent_transit, sent_forward, sent_dropped, response_drops);
    $display("checked: responses %0d transit %0d forwarded %0d lost in reset %0d",
             checked_response, checked_transit, checked_forward, lost_in_reset);
    $display("model: accumulates %0d read-and-clears %0d first touches %0d", model.accumulates,
             model.read_clears, model.first_touches);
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
    if (errors >= 25) begin
      conclude();
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard entry at the west port
  // ---------------------------------------------------------------------------

  function automatic void record_sent(input flit_t flit);
    pass_item_t     pass;
    response_item_t response;
    int             line;
    logic [1:0]     kind;
    kind             = kind_of(flit);
    line             = int'(line_address_of(flit));
    pass.flit        = flit;
    pass.in_cycle    = cycle + 1;
    pass.responses_before = response_history[(cycle - 12) % 64];

    if (destination_of(flit) != dut_node) begin
      if (kind == FLIT_RESPONSE && send_class(destination_of(flit), dut_node, next_node) == NO_CLASS) begin
        model.drops++;
        sent_dropped++;
      end else if (kind == FLIT_RESPONSE) begin
        forward_expect[class_of(flit, dut_node)].push_back(pass);
        sent_forward++;
      end else begin
        transit_expect.push_back(pass);
        sent_transit++;
      end
      return;
    end

    case (kind)
      FLIT_ACCUMULATE: begin
        model.accumulate(line, flit[MASK_HI:MASK_LO], flit[LINE_W-1:0]);
        sent_local++;
        if (entry_times_on) begin
          accumulate_entry.push_back($realtime + period_ns);
        end
        if (measuring) begin
          if (measured == 0) begin
            first_send = cycle;
          end
          last_send = cycle;
          measured++;
        end
      end
      FLIT_READ_CLEAR: begin
        response.line      = line;
        response.requester = flit[2:0];
        response.in_cycle  = cycle + 1;
        model.read_clear(line, response.result, response.known);
        if (send_class(response.requester, dut_node, next_node) == NO_CLASS) begin
          model.drops++;
          response_drops++;
        end else begin
          response_expect.push_back(response);
        end
        sent_local++;
      end
      default: begin
        model.drops++;
        sent_dropped++;
      end
    endcase
  endfunction

  // ===========================================================================
  // Upstream neighbour
  // ===========================================================================

  int up_credits [RING_CLASSES];

  function automatic flit_t random_flit();
    flit_t flit;
    for (int word = 0; word < FLIT_W / 32; word++) begin
      flit[32*word +: 32] = $urandom;
    end
    return flit;
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    for (int c = 0; c < RING_CLASSES; c++) begin
      total += up_queue[c].size();
    end
    return total;
  endfunction

  // Responses need one credit of their class. Requests that the neighbour
  // injects need two.
  function automatic bit head_ready(input int class_index, output send_item_t item);
    int needed;
    if (up_queue[class_index].size() == 0) begin
      return 1'b0;
    end
    item   = up_queue[class_index][0];
    needed = (item.forwarded || kind_of(item.flit) == FLIT_RESPONSE) ? 1 : 2;
    if (up_credits[class_index] < needed) begin
      west_blocked[class_index]++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    send_item_t item;
    int         class_index;
    bit         sent;

    ring_in_valid <= 1'b0;
    ring_in_flit  <= random_flit();

    if (checks_on && !neighbour_rst_q && ring_in_credit != '0) begin
      error($sformatf("ring_in_credit %b during rst_n", ring_in_credit));
    end

    if (!neighbour_rst_n) begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        up_credits[c] = 0;
      end
      credit_seen = 1'b0;
    end else begin
      if (!credit_seen && ring_in_credit != '0) begin
        credit_seen  = 1'b1;
        credit_cycle = cycle;
      end
      for (int c = 0; c < RING_CLASSES; c++) begin
        if (ring_in_credit[c]) begin
          up_credits[c]++;
          if (!cfg_node_rst_q) begin
            credits_in_cfg_reset++;
          end
          if (up_credits[c] > RING_FIFO_DEPTH) begin
            error($sformatf("ring_in_credit class %0d returned beyond %0d", c, RING_FIFO_DEPTH));
          end
        end
      end

      // classes take turns
      sent = 1'b0;
      for (int offset = 0; offset < RING_CLASSES && rst_n && !sent; offset++) begin
        class_index = (up_turn + offset) % RING_CLASSES;
        if (head_ready(class_index, item)) begin
          ring_in_valid <= 1'b1;
          ring_in_flit  <= item.flit;
          up_credits[class_index]--;
          void'(up_queue[class_index].pop_front());
          record_sent(item.flit);
          up_turn = class_index + 1;
          sent    = 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Downstream neighbour
  // ===========================================================================

  int  down_held     [RING_CLASSES];
  int  down_fill     [RING_CLASSES];
  int  down_initial  [RING_CLASSES];
  int  drain_percent [RING_CLASSES] = '{100, 100, 100, 100};
  bit  flushed       = 1'b0;

  // A credit returned in cycle n can carry a flit seen on ring_out in cycle
  // n + 4, a flit seen on ring_in in cycle n can leave in n + 3, and the
  // round robin over the four sources grants a waiting one within four
  // cycles.
  localparam int CREDIT_TO_FLIT = 4;
  localparam int PASS_CYCLES    = 3;
  localparam int MERGE_SOURCES  = 4;

  // merge state as seen from the ports
  longint credit_times   [RING_CLASSES][$];
  longint last_departure [RING_CLASSES];
  longint forward_left   [RING_CLASSES];
  longint transit_left   = 0;
  int     locals_passing [RING_CLASSES];
  bit     idle_reported  [RING_CLASSES];

  function automatic void flush_expectations();
    lost_in_reset += transit_expect.size() + response_expect.size();
    transit_expect.delete();
    response_expect.delete();
    for (int c = 0; c < RING_CLASSES; c++) begin
      lost_in_reset += forward_expect[c].size();
      forward_expect[c].delete();
    end
    model.lose_cache();
  endfunction

  function automatic void check_response(input flit_t flit);
    int    line;
    int    index;
    flit_t expected;
    line  = int'(line_address_of(flit));
    index = -1;
    for (int i = 0; i < response_expect.size(); i++) begin
      if (response_expect[i].line == line) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      error($sformatf("unexpected response, line %05h flit %072h", line, flit));
      return;
    end
    expected = make_flit(FLIT_RESPONSE, response_expect[index].requester, 8'hff,
                         address_t'(line), response_expect[index].result);
    if (!response_expect[index].known) begin
      expected[LINE_W-1:0] = flit[LINE_W-1:0];
    end
    if (flit !== expected) begin
      error($sformatf("response line %05h: expected %072h seen %072h", line, expected, flit));
    end
    response_latency = cycle - response_expect[index].in_cycle;
    arrivals.push_back('{line, cycle});
    response_expect.delete(index);
    checked_response++;
    responses_out++;
  endfunction

  // the head of a pass-through queue against the flit that left
  function automatic void check_pass(input flit_t flit, input pass_item_t head, input string name);
    int latency;
    int allowance;
    if (flit !== head.flit) begin
      error($sformatf("%s flit out of order or changed: expected %072h seen %072h", name,
                      head.flit, flit));
    end
    latency      = int'(cycle - head.in_cycle);
    allowance    = int'(responses_out - head.responses_before);
    latency_last = latency;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency_check && latency > latency_base + allowance) begin
      error($sformatf("%s flit took %0d cycles pin to pin, idle %0d", name, latency, latency_base));
    end
  endfunction

  // arrival class and place of a forwarded response, or -1
  function automatic int forward_class(input flit_t flit, output int index);
    for (int c = CLASS_RESPONSE; c < RING_CLASSES; c++) begin
      for (int i = 0; i < forward_expect[c].size(); i++) begin
        if (forward_expect[c][i].flit === flit) begin
          index = i;
          return c;
        end
      end
    end
    index = -1;
    return -1;
  endfunction

  // A buffer's head can leave once it has passed the stop and the flit
  // ahead of it has left.
  function automatic longint ready_cycle(input pass_item_t item, input longint ahead_left);
    longint ready;
    ready = item.in_cycle + PASS_CYCLES;
    if (ahead_left + 1 > ready) begin
      ready = ahead_left + 1;
    end
    return ready;
  endfunction

  // A head that can leave and a credit of its class must meet at the east
  // output within the round robin. A local response with the preference can
  // take the credit instead, which also counts as a grant of the class.
  // Each class reports this once until the next reset.
  function automatic void check_credit_use(input int class_index, input longint ready, input string name);
    longint since;
    if (credit_times[class_index].size() == 0 || idle_reported[class_index]) begin
      return;
    end
    since = ready;
    if (credit_times[class_index][0] + CREDIT_TO_FLIT > since) begin
      since = credit_times[class_index][0] + CREDIT_TO_FLIT;
    end
    if (last_departure[class_index] + 1 > since) begin
      since = last_departure[class_index] + 1;
    end
    if (cycle - since >= MERGE_SOURCES) begin
      idle_reported[class_index] = 1'b1;
      error($sformatf("%s waits in class %0d with a credit of its class since cycle %0d, and no flit of the class left",
                      name, class_index, since));
    end
  endfunction

  // After a local response of a class, the class goes to a forwarded
  // response that waits for it.
  function automatic void count_passing(input int class_index, input flit_t flit);
    for (int c = CLASS_RESPONSE; c < RING_CLASSES; c++) begin
      if (forward_expect[c].size() != 0 && class_of(forward_expect[c][0].flit, next_node) == class_index
          && ready_cycle(forward_expect[c][0], forward_left[c]) <= cycle) begin
        locals_passing[class_index]++;
        if (locals_passing[class_index] > 1) begin
          error($sformatf("local response for line %05h left in class %0d, the second while a forwarded response waited",
                          line_address_of(flit), class_index));
        end
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [RING_CLASSES-1:0] credit;
    int                      class_index;
    int                      arrival;
    int                      index;
    int                      visible;

    credit = '0;

    response_history[cycle % 64] = responses_out;

    if (checks_on && !neighbour_rst_q && ring_out_valid) begin
      error("ring_out_valid during rst_n");
    end

    if (!neighbour_rst_n) begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        down_held[c]      = 0;
        down_fill[c]      = 0;
        down_initial[c]   = RING_FIFO_DEPTH;
        last_departure[c] = 0;
        forward_left[c]   = 0;
        locals_passing[c] = 0;
        idle_reported[c]  = 1'b0;
        credit_times[c].delete();
      end
      transit_left = 0;
      if (!flushed) begin
        flush_expectations();
        flushed = 1'b1;
      end
    end else begin
      flushed = 1'b0;

      // every flit in a class of which the stop holds a credit
      if (ring_out_valid) begin
        class_index = class_of(ring_out_flit, next_node);
        visible     = down_held[class_index] - int'(ring_out_credit[class_index]);
        if (visible < 1) begin
          error($sformatf("ring_out flit in class %0d without a credit", class_index));
        end
        down_held[class_index]--;
        down_fill[class_index]++;
        if (credit_times[class_index].size() != 0) begin
          void'(credit_times[class_index].pop_front());
        end
        last_departure[class_index] = cycle;

        if (kind_of(ring_out_flit) == FLIT_RESPONSE) begin
          if (send_class(destination_of(ring_out_flit), dut_node, next_node) == NO_CLASS) begin
            error($sformatf("response for node %0d left node %0d (next node %0d), and no node can hold it",
                            destination_of(ring_out_flit), dut_node, next_node));
          end
          arrival = forward_class(ring_out_flit, index);
          if (arrival >= 0) begin
            if (index != 0) begin
              error($sformatf("forwarded response left ahead of %0d earlier ones of class %0d",
                              index, arrival));
              forward_expect[arrival].delete(index);
            end else begin
              check_pass(ring_out_flit, forward_expect[arrival].pop_front(), "forwarded response");
            end
            forward_left[arrival]       = cycle;
            locals_passing[class_index] = 0;
            checked_forward++;
            responses_out++;
          end else begin
            count_passing(class_index, ring_out_flit);
            check_response(ring_out_flit);
          end
        end else if (transit_expect.size() == 0) begin
          error($sformatf("unexpected transit flit %072h", ring_out_flit));
        end else begin
          check_pass(ring_out_flit, transit_expect.pop_front(), "transit");
          transit_left = cycle;
          checked_transit++;
        end
      end

      for (int c = 0; c < RING_CLASSES; c++) begin
        if (down_initial[c] > 0) begin
          credit[c] = 1'b1;
          down_initial[c]--;
          down_held[c]++;
        end else if (down_fill[c] > 0 && ($urandom % 100) < drain_percent[c]) begin
          credit[c] = 1'b1;
          down_fill[c]--;
          down_held[c]++;
        end
        if (credit[c]) begin
          credit_times[c].push_back(cycle);
        end
        if (down_held[c] == 0) begin
          east_empty[c]++;
        end
      end

      // heads that may leave
      for (int c = CLASS_RESPONSE; c < RING_CLASSES; c++) begin
        if (forward_expect[c].size() != 0) begin
          check_credit_use(class_of(forward_expect[c][0].flit, next_node),
                           ready_cycle(forward_expect[c][0], forward_left[c]), "forwarded response");
        end
      end
      if (transit_expect.size() != 0) begin
        check_credit_use(class_of(transit_expect[0].flit, next_node),
                         ready_cycle(transit_expect[0], transit_left), "transit request");
      end
    end

    ring_out_credit <= credit;
  end

  // ===========================================================================
  // Configuration ring driver and monitor
  // ===========================================================================

  typedef struct {
    bit          valid;
    logic [15:0] data;
    logic [15:0] expected;
    bit          check;
    bit          capture;
  } cfg_word_t;

  typedef struct {
    logic [15:0] expected;
    bit          check;
    bit          capture;
    longint      due;
  } cfg_expect_t;

  cfg_word_t   cfg_words [$];
  cfg_expect_t cfg_expect [$];
  logic [15:0] cfg_results [$];
  realtime     cfg_result_time = 0.0;
  int          cfg_checked = 0;

  always @(posedge cfg_clk) begin
    cfg_word_t   word;
    cfg_expect_t expect_word;

    cfg_in_valid <= 1'b0;
    cfg_in_data  <= 16'($urandom);

    if (cfg_words.size() != 0) begin
      word = cfg_words.pop_front();
      if (word.valid) begin
        cfg_in_valid         <= 1'b1;
        cfg_in_data          <= word.data;
        expect_word.expected = word.expected;
        expect_word.check    = word.check;
        expect_word.capture  = word.capture;
        expect_word.due      = cfg_cycle + 2;
        cfg_expect.push_back(expect_word);
      end
    end

    if (!cfg_node_rst_q) begin
      if (checks_on && cfg_out_valid) begin
        error("cfg_out_valid during cfg_rst_n");
      end
    end else if (cfg_out_valid) begin
      if (cfg_expect.size() == 0) begin
        error($sformatf("unexpected configuration word %04h", cfg_out_data));
      end else begin
        expect_word = cfg_expect.pop_front();
        if (expect_word.due != cfg_cycle) begin
          error($sformatf("configuration word %04h after %0d cfg_clk cycles, expected 1", cfg_out_data,
                          cfg_cycle - expect_word.due + 1));
        end
        if (expect_word.check && cfg_out_data !== expect_word.expected) begin
          error($sformatf("configuration word: expected %04h seen %04h", expect_word.expected,
                          cfg_out_data));
        end
        if (expect_word.capture) begin
          cfg_results.push_back(cfg_out_data);
          cfg_result_time = $realtime - CFG_PERIOD_NS;
        end
        cfg_checked++;
      end
    end else if (cfg_expect.size() != 0 && cfg_expect[0].due < cfg_cycle) begin
      error($sformatf("configuration word %04h missing", cfg_expect[0].expected));
      void'(cfg_expect.pop_front());
    end
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  function automatic int line_at(input int bank, input int set, input int tag);
    return int'(line_of(2'(bank), SET_W'(set), TAG_W'(tag)));
  endfunction

  function automatic line_t random_lanes();
    line_t lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[LANE_W*lane +: LANE_W] = $urandom;
    end
    return lanes;
  endfunction

  function automatic logic [2:0] other_node();
    logic [2:0] node;
    do begin
      node = 3'($urandom);
    end while (node == dut_node);
    return node;
  endfunction

  // Share of responses, in percent, addressed to a node that no node past
  // this stop can hold. The stop must drop them.
  int drop_percent = 0;

  function automatic logic [2:0] response_node(input bit forwarded);
    logic [2:0] held [$];
    logic [2:0] lost [$];
    for (int node = 0; node < 8; node++) begin
      if (forwarded && 3'(node) == dut_node) begin
        continue;
      end
      if (send_class(3'(node), dut_node, next_node) == NO_CLASS) begin
        lost.push_back(3'(node));
      end else begin
        held.push_back(3'(node));
      end
    end
    if (lost.size() != 0 && (held.size() == 0 || $urandom % 100 < drop_percent)) begin
      return lost[$urandom % lost.size()];
    end
    return held[$urandom % held.size()];
  endfunction

  function automatic line_t same_lanes(input logic [31:0] lane_value);
    return {LANES{lane_value}};
  endfunction

  task automatic push(input flit_t flit, input bit forwarded);
    send_item_t item;
    item.flit      = flit;
    item.forwarded = forwarded;
    up_queue[class_of(flit, dut_node)].push_back(item);
  endtask

  task automatic accumulate(input int line, input logic [7:0] mask, input line_t lanes);
    push(make_flit(FLIT_ACCUMULATE, dut_node, mask, address_t'(line), lanes), 1'b0);
  endtask

  task automatic read_clear(input int line);
    line_t lanes;
    lanes        = random_lanes();
    lanes[2:0]   = response_node(1'b0);
    push(make_flit(FLIT_READ_CLEAR, dut_node, 8'($urandom), address_t'(line), lanes), 1'b0);
  endtask

  task automatic transit_to(input logic [2:0] destination, input bit forwarded);
    line_t lanes;
    lanes             = random_lanes();
    lanes[255:224]    = {8'ha5, 24'(transit_serial)};
    transit_serial++;
    push(make_flit($urandom_range(1, 0) == 0 ? FLIT_ACCUMULATE : FLIT_READ_CLEAR, destination,
                   8'($urandom), address_t'($urandom), lanes), forwarded);
  endtask

  task automatic transit(input bit forwarded);
    transit_to(other_node(), forwarded);
  endtask

  task automatic forward_response();
    line_t lanes;
    lanes             = random_lanes();
    lanes[255:224]    = {8'h5a, 24'(forward_serial)};
    forward_serial++;
    push(make_flit(FLIT_RESPONSE, response_node(1'b1), 8'hff, address_t'($urandom), lanes), 1'b1);
  endtask

  task automatic dropped_flit(input bit reserved);
    push(make_flit(reserved ? FLIT_RESERVED : FLIT_RESPONSE, dut_node, 8'($urandom),
                   address_t'($urandom), random_lanes()), 1'b1);
  endtask

  function automatic int forwards_outstanding();
    return forward_expect[CLASS_RESPONSE].size() + forward_expect[CLASS_WRAP].size();
  endfunction

  function automatic bit idle();
    return queued() == 0 && transit_expect.size() == 0 && forwards_outstanding() == 0
        && response_expect.size() == 0;
  endfunction

  task automatic quiesce(input int limit);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("no progress: %0d queued, %0d transit, %0d forwarded, %0d responses outstanding",
                        queued(), transit_expect.size(), forwards_outstanding(),
                        response_expect.size()));
        for (int i = 0; i < response_expect.size() && i < 4; i++) begin
          $display("  response outstanding for line %05h", response_expect[i].line);
        end
        conclude();
      end
    end
    wait_cycles(8);
  endtask

  // credits back to full on both ports once the ring is idle
  task automatic check_credits_full();
    wait_cycles(20);
    for (int c = 0; c < RING_CLASSES; c++) begin
      if (up_credits[c] != RING_FIFO_DEPTH) begin
        error($sformatf("west credits of class %0d at %0d, expected %0d", c, up_credits[c],
                        RING_FIFO_DEPTH));
      end
      if (down_fill[c] != 0 || down_held[c] != RING_FIFO_DEPTH) begin
        error($sformatf("east class %0d: %0d credits held by the design", c, down_held[c]));
      end
    end
  endtask

  function automatic bit west_full();
    for (int c = 0; c < RING_CLASSES; c++) begin
      if (up_credits[c] != RING_FIFO_DEPTH) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_credits_full(input int limit);
    int waited;
    waited = 0;
    while (!west_full()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("ring_in_credit not back to full after %0d cycles: %0d %0d %0d %0d", limit,
                        up_credits[0], up_credits[1], up_credits[2], up_credits[3]));
        conclude();
      end
    end
  endtask

  // read-and-clear of every line the model holds
  task automatic sweep(input int limit);
    int lines [$];
    foreach (model.value[line]) begin
      lines.push_back(line);
    end
    lines.shuffle();
    foreach (lines[i]) begin
      read_clear(lines[i]);
    end
    quiesce(limit);
  endtask

  task automatic random_traffic(input int count, input int lines [$], input int percent_clear,
                                input int percent_transit, input int percent_forward,
                                input int max_gap, input int queue_limit);
    int choice;
    for (int i = 0; i < count; i++) begin
      while (queued() >= queue_limit) begin
        @(negedge clk);
      end
      choice = $urandom % 100;
      if (choice < percent_transit) begin
        transit($urandom_range(1, 0));
      end else if (choice < percent_transit + percent_forward) begin
        forward_response();
      end else if (choice < percent_transit + percent_forward + percent_clear) begin
        read_clear(lines[$urandom % lines.size()]);
      end else begin
        accumulate(lines[$urandom % lines.size()], 8'($urandom), random_lanes());
      end
      if (max_gap > 0) begin
        wait_cycles($urandom_range(max_gap, 0));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------

  task automatic cfg_packet(input logic [1:0] operation, input logic [2:0] hops,
                            input logic [7:0] address, input logic [15:0] data);
    logic [15:0] header;
    logic [15:0] out_header;
    logic [15:0] out_data;
    bit          read_here;
    bit          data_known;
    cfg_word_t   word;
    header = {operation, hops, 3'b000, address};
    model.node_pass(header, data, out_header, out_data, read_here, data_known);
    word.valid    = 1'b1;
    word.data     = header;
    word.expected = out_header;
    word.check    = 1'b1;
    word.capture  = 1'b0;
    cfg_words.push_back(word);
    word.data     = data;
    word.expected = out_data;
    word.check    = data_known;
    word.capture  = read_here;
    cfg_words.push_back(word);
    word.valid    = 1'b0;
    cfg_words.push_back(word);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [15:0] data);
    cfg_packet(CFG_OP_WRITE, 3'd0, address, data);
  endtask

  task automatic cfg_drain();
    while (cfg_words.size() != 0 || cfg_expect.size() != 0) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [15:0] value);
    cfg_results.delete();
    cfg_packet(CFG_OP_READ, 3'd0, address, 16'($urandom));
    cfg_drain();
    if (cfg_results.size() == 0) begin
      error($sformatf("no read data for register %02h", address));
      value = 'x;
    end else begin
      value = cfg_results.pop_front();
    end
  endtask

  task automatic cfg_expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    cfg_read(address, value);
    if (value !== expected) begin
      error($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
    end
  endtask

  // Four-phase crossing of every register write, with margin. The clk-side
  // copy in the model follows once the wait is over.
  task automatic cfg_settle();
    cfg_drain();
    wait_cycles(600);
    model.copy_all();
    dut_node  = 3'(model.copy_of(REG_NODE_ID));
    next_node = 3'(model.copy_of(REG_NEXT_NODE_ID));
  endtask

  // polls a status counter until it shows the expected value
  task automatic cfg_poll(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    for (int attempt = 0; attempt < 60; attempt++) begin
      cfg_read(address, value);
      if (value === expected) begin
        return;
      end
      wait_cycles(500);
    end
    error($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  // The snapshot is held from its request until the acknowledge. The node
  // takes it on the edge after the request has passed its two-stage
  // synchroniser, a read picks up the register as its header passes, and the
  // data word leaves a cycle later. No flit of the last four cfg_clk periods
  // can therefore be in a count that is read.
  task automatic check_count_age(input int reads);
    logic [15:0] value;
    int          read_count;
    int          counted;
    realtime     limit;
    realtime     youngest;
    youngest = 1.0e9;
    for (int i = 0; i < reads; i++) begin
      cfg_read(REG_ACC_COUNT, value);
      read_count = int'(value);
      limit      = cfg_result_time - 4 * CFG_PERIOD_NS;
      counted    = 0;
      while (counted < accumulate_entry.size() && accumulate_entry[counted] < limit) begin
        counted++;
      end
      if (read_count > counted) begin
        error($sformatf("ACC_COUNT %0d read at %0.3f ns counts flits that entered after %0.3f ns",
                        read_count, cfg_result_time, limit));
      end
      if (read_count > 0 && read_count <= accumulate_entry.size()
          && cfg_result_time - accumulate_entry[read_count - 1] < youngest) begin
        youngest = cfg_result_time - accumulate_entry[read_count - 1];
      end
    end
    $display("youngest counted flit %0.3f ns before its read word", youngest);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pulse_rst_n(input int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.copy_reset();
    wait_cycles(length);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // releases cfg_rst_n so that the first word is taken on the first edge
  // after the node's own reset has ended
  task automatic pulse_cfg_rst_n(input int length);
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    wait_cfg_cycles(length);
    cfg_rst_n = 1'b1;
    model.node_reset();
    repeat (3) @(posedge cfg_clk);
    #0.5;
  endtask

  task automatic bring_up();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(8);
    checks_on = 1'b1;
    wait_cycles(16);
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;
    wait_credits_full(5000);
  endtask

  // read-and-clear latency of one line, idle ring
  task automatic probe_latency(input int line, output longint latency);
    quiesce(20000);
    read_clear(line);
    quiesce(20000);
    latency = response_latency;
  endtask

  // lines resident and filled: the read-and-clear waits for each fill
  task automatic warm(input int lines [$]);
    foreach (lines[i]) begin
      accumulate(lines[i], 8'hff, random_lanes());
    end
    foreach (lines[i]) begin
      read_clear(lines[i]);
    end
    quiesce(40000);
    foreach (lines[i]) begin
      accumulate(lines[i], 8'hff, random_lanes());
    end
    quiesce(40000);
  endtask

  // a line resident, filled and holding value
  task automatic make_resident(input int line, input line_t lanes);
    accumulate(line, 8'hff, random_lanes());
    read_clear(line);
    quiesce(20000);
    accumulate(line, 8'hff, lanes);
    quiesce(20000);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: throughput with lines resident, and pass-through
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int lines [$];
    int bank_lines [$];
    int rate;

    watchdog_cycles = 120000;
    entry_times_on  = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 64; set++) begin
        lines.push_back(line_at(bank, set, set % 3));
        if (bank == 0) begin
          bank_lines.push_back(line_at(bank, set, set % 3));
        end
      end
    end

    // warm the footprint
    foreach (lines[i]) begin
      accumulate(lines[i], 8'hff, random_lanes());
    end
    quiesce(60000);
    wait_cycles(1500);

    // random lines over all banks, source always offering
    measuring = 1'b1;
    measured  = 0;
    for (int i = 0; i < 4000; i++) begin
      accumulate(lines[$urandom % lines.size()], 8'($urandom | 1), random_lanes());
    end
    check_count_age(120);
    quiesce(20000);
    measuring = 1'b0;
    rate = measured * 1000 / int'(last_send - first_send + 1);
    $display("FIGURE accumulates_per_kcycle %0d", rate);
    if (rate < 1000) begin
      error($sformatf("%0d accumulates per kcycle at the ring port", rate));
    end

    // one bank
    measuring = 1'b1;
    measured  = 0;
    for (int i = 0; i < 2000; i++) begin
      accumulate(bank_lines[$urandom % bank_lines.size()], 8'($urandom), random_lanes());
    end
    quiesce(20000);
    measuring = 1'b0;
    rate = measured * 1000 / int'(last_send - first_send + 1);
    $display("FIGURE bank_accumulates_per_kcycle %0d", rate);
    if (rate < 500) begin
      error($sformatf("%0d accumulates per kcycle into one bank", rate));
    end

    // pass-through, idle stop
    latency_max = 0;
    for (int i = 0; i < 4; i++) begin
      transit(1'b1);
      quiesce(1000);
    end
    forward_response();
    quiesce(1000);
    $display("FIGURE pass_through_cycles %0d", latency_max);
    if (latency_max != 3) begin
      error($sformatf("pass-through of %0d cycles, specified 3", latency_max));
    end

    sweep(40000);
  endtask

  // ---------------------------------------------------------------------------
  // misses: dirty and clean victims, every tag bit, a nearly full record queue
  // ---------------------------------------------------------------------------

  task automatic run_misses();
    int lines [$];
    int wide [$];
    watchdog_cycles = 250000;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 4; set++) begin
        for (int tag = 0; tag < 5; tag++) begin
          lines.push_back(line_at(bank, set, tag));
        end
      end
    end
    random_traffic(1200, lines, 15, 0, 0, 0, 8);
    quiesce(100000);
    sweep(100000);

    // second pass with pass-through traffic mixed in
    random_traffic(600, lines, 10, 15, 5, 1, 6);
    quiesce(100000);
    sweep(100000);

    // walking ones and zeros in the tag, each line evicted and read back
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 8; set < 10; set++) begin
        wide.push_back(line_at(bank, set, 0));
        for (int index = 0; index < TAG_W; index++) begin
          wide.push_back(line_at(bank, set, 1 << index));
          wide.push_back(line_at(bank, set, ~(1 << index)));
        end
      end
    end
    foreach (wide[i]) begin
      accumulate(wide[i], 8'hff, random_lanes());
    end
    quiesce(100000);
    sweep(100000);

    // Every set gets two dirty lines, then a third line under a slow
    // activate-to-column delay. Every bank then has all its tokens out, and
    // the record queue holds nearly all of its 32 entries.
    for (int set = 24; set < 34; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        accumulate(line_at(bank, set, $urandom), 8'hff, random_lanes());
        accumulate(line_at(bank, set, $urandom), 8'hff, random_lanes());
      end
    end
    quiesce(100000);
    cfg_write(REG_T_RCD, 16'd150);
    cfg_settle();
    for (int set = 24; set < 34; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        accumulate(line_at(bank, set, $urandom), 8'hff, random_lanes());
      end
    end
    quiesce(100000);
    cfg_write(REG_T_RCD, 16'(T_RCD_RESET));
    cfg_settle();
    sweep(100000);
  endtask

  // ---------------------------------------------------------------------------
  // read_clear: directed read-and-clear sequences
  // ---------------------------------------------------------------------------

  task automatic run_read_clear();
    int    line;
    int    first;
    int    second;
    int    third;
    int    fourth;
    line_t lanes_six;
    line_t lanes_three;

    watchdog_cycles = 150000;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_six[LANE_W*lane +: LANE_W]   = 32'd6 + 32'(lane << 4);
      lanes_three[LANE_W*lane +: LANE_W] = 32'd3 + 32'(lane);
    end

    // 6 + 3 written separately, then read twice
    for (int bank = 0; bank < BANKS; bank++) begin
      line = line_at(bank, 40, 1);
      make_resident(line, lanes_six);
      wait_cycles(30);
      accumulate(line, 8'hff, lanes_three);
      wait_cycles(30);
      read_clear(line);
      quiesce(20000);
      wait_cycles(30);
      read_clear(line);
      quiesce(20000);
    end

    // same, with the second add forwarded and a partial mask
    line = line_at(1, 41, 0);
    make_resident(line, lanes_six);
    accumulate(line, 8'h5a, lanes_three);
    accumulate(line, 8'hff, lanes_three);
    read_clear(line);
    read_clear(line);
    quiesce(20000);

    // read-and-clear, accumulate, then a miss that evicts the line, all in
    // consecutive slots; the other way is fill-pending so the miss must
    // take this line as its victim
    for (int set = 50; set < 54; set++) begin
      first  = line_at(set % BANKS, set, 0);
      second = line_at(set % BANKS, set, 1);
      third  = line_at(set % BANKS, set, 2);
      fourth = line_at(set % BANKS, set, 3);
      make_resident(second, random_lanes());
      make_resident(first, random_lanes());
      accumulate(first, 8'hff, random_lanes());
      accumulate(third, 8'hff, random_lanes());
      read_clear(first);
      accumulate(first, 8'($urandom), random_lanes());
      accumulate(fourth, 8'hff, random_lanes());
      quiesce(20000);
      read_clear(first);
      quiesce(20000);
    end

    // read-and-clear, accumulate, read-and-clear; and two in a row
    for (int bank = 0; bank < BANKS; bank++) begin
      line = line_at(bank, 60 + bank, 4);
      make_resident(line, random_lanes());
      read_clear(line);
      accumulate(line, 8'($urandom), random_lanes());
      read_clear(line);
      read_clear(line);
      quiesce(20000);
    end

    // uncached lines, a fill-pending line and lines evicted to DRAM
    for (int set = 70; set < 78; set++) begin
      read_clear(line_at(set % BANKS, set, 7));
    end
    line = line_at(2, 80, 0);
    accumulate(line, 8'hff, random_lanes());
    read_clear(line);
    accumulate(line, 8'h0f, random_lanes());
    read_clear(line);
    quiesce(20000);
    for (int tag = 0; tag < 4; tag++) begin
      accumulate(line_at(3, 81, tag), 8'hff, random_lanes());
    end
    quiesce(20000);
    for (int tag = 0; tag < 4; tag++) begin
      read_clear(line_at(3, 81, tag));
    end
    quiesce(20000);

    sweep(40000);
  endtask

  // ---------------------------------------------------------------------------
  // credits: back-pressure in every class at both ports
  // ---------------------------------------------------------------------------

  task automatic check_pressure(input int first_class);
    for (int c = first_class; c < RING_CLASSES; c++) begin
      if (west_blocked[c] == 0) begin
        error($sformatf("no back-pressure seen at the west port in class %0d", c));
      end
      if (east_empty[c] == 0) begin
        error($sformatf("credits of class %0d never ran out at the east port", c));
      end
    end
    $display("west blocked cycles %0d %0d %0d %0d, east empty cycles %0d %0d %0d %0d", west_blocked[0],
             west_blocked[1], west_blocked[2], west_blocked[3], east_empty[0], east_empty[1],
             east_empty[2], east_empty[3]);
  endtask

  task automatic run_credits();
    int lines [$];
    int resident [$];
    int responses;

    watchdog_cycles = 150000;

    // Node 3 gets responses of both classes from both neighbours.
    cfg_write(REG_NODE_ID, 16'd3);
    cfg_write(REG_NEXT_NODE_ID, 16'd4);
    cfg_settle();

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 8; set++) begin
        for (int tag = 0; tag < 3; tag++) begin
          lines.push_back(line_at(bank, set, tag));
        end
        resident.push_back(line_at(bank, 20 + set, 0));
      end
    end
    warm(resident);

    // request credits held at the east port while read-and-clears are in
    // flight: the responses must still leave
    drain_percent[CLASS_LOCAL]   = 0;
    drain_percent[CLASS_TRANSIT] = 0;
    for (int i = 0; i < 16; i++) begin
      transit_to((i % 2 == 0) ? next_node : 3'd7, 1'b1);
    end
    for (int i = 0; i < 8; i++) begin
      read_clear(resident[i * 4]);
    end
    responses = int'(checked_response);
    wait_cycles(600);
    if (int'(checked_response) - responses != 8) begin
      error($sformatf("%0d of 8 responses left while request credits were held",
                      int'(checked_response) - responses));
    end
    drain_percent[CLASS_LOCAL]   = 100;
    drain_percent[CLASS_TRANSIT] = 100;
    quiesce(20000);

    // Responses held at the east port while forwarded responses arrive, more
    // than the block and the downstream can hold in both classes together.
    drain_percent[CLASS_RESPONSE] = 0;
    drain_percent[CLASS_WRAP]     = 0;
    for (int i = 0; i < 48; i++) begin
      forward_response();
      if (i < 12) begin
        read_clear(resident[i]);
      end
    end
    for (int i = 0; i < 10; i++) begin
      transit(1'b0);
    end
    wait_cycles(400);
    drain_percent[CLASS_RESPONSE] = 100;
    drain_percent[CLASS_WRAP]     = 100;
    quiesce(20000);

    // random back-pressure in every class while mixed traffic runs
    for (int phase = 0; phase < 12; phase++) begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        drain_percent[c] = ($urandom % 3 == 0) ? 0 : $urandom_range(100, 10);
      end
      fork
        random_traffic(180, lines, 15, 30, 15, 0, 4);
        begin
          wait_cycles(250);
          for (int c = 0; c < RING_CLASSES; c++) begin
            drain_percent[c] = 100;
          end
        end
      join
      wait_cycles(50);
    end
    quiesce(60000);

    check_pressure(CLASS_LOCAL);
    sweep(60000);
  endtask

  // ---------------------------------------------------------------------------
  // config: every register, back-to-back writes, hops and status counters
  // ---------------------------------------------------------------------------

  task automatic run_config();
    logic [15:0] value;
    logic [15:0] written [int];
    int          lines [$];
    longint      latency_fast;
    longint      latency_slow;
    int          held;

    watchdog_cycles = 200000;

    // status and reset values
    cfg_poll(REG_STATUS, 16'h0003, "STATUS");
    for (int address = 0; address <= REG_T_RP; address++) begin
      cfg_expect_read(8'(address), register_reset(8'(address)));
    end
    for (int address = REG_ACC_COUNT; address <= REG_DROP_COUNT; address++) begin
      cfg_expect_read(8'(address), 16'd0);
    end

    // unknown addresses and packets for other nodes
    cfg_write(8'h0d, 16'h1234);
    cfg_expect_read(8'h0d, 16'h0000);
    cfg_expect_read(8'h20, 16'h0000);
    cfg_expect_read(8'hff, 16'h0000);
    cfg_packet(CFG_OP_WRITE, 3'd3, REG_NODE_ID, 16'h0006);
    cfg_packet(CFG_OP_READ, 3'd1, REG_T_RC, 16'hbeef);
    cfg_packet(CFG_OP_DONE, 3'd0, REG_NODE_ID, 16'h0007);
    cfg_packet(CFG_OP_DONE, 3'd2, REG_T_RP, 16'h4321);
    cfg_expect_read(REG_NODE_ID, 16'h0000);

    // default timing, read-and-clear latency of an uncached line
    probe_latency(line_at(0, 90, 0), latency_fast);

    // three back-to-back writes, carried by at most two transfers
    cfg_write(REG_NODE_ID, 16'd5);
    cfg_write(REG_NEXT_NODE_ID, 16'd6);
    cfg_write(REG_T_RCD, 16'd200);
    cfg_settle();
    if (dut_node != 3'd5 || next_node != 3'd6) begin
      error("model did not take the new node numbers");
    end

    // NODE_ID: flits for node 5 are ejected, flits for node 0 pass
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 10; set < 14; set++) begin
        lines.push_back(line_at(bank, set, 0));
        lines.push_back(line_at(bank, set, 1));
      end
    end
    random_traffic(200, lines, 20, 25, 10, 1, 4);
    quiesce(40000);

    // NEXT_NODE_ID: flits for node 6 are local at the next stop, whose local
    // buffer does not drain, so exactly six may leave
    drain_percent[CLASS_LOCAL] = 0;
    held = checked_transit;
    for (int i = 0; i < 8; i++) begin
      transit_to(3'd6, 1'b1);
    end
    wait_cycles(200);
    if (checked_transit - held != RING_FIFO_DEPTH) begin
      error($sformatf("%0d flits for the next stop left with its local buffer full",
                      checked_transit - held));
    end
    drain_percent[CLASS_LOCAL] = 100;
    quiesce(20000);

    // T_RCD: the uncached read now takes at least 200 cycles
    probe_latency(line_at(1, 91, 0), latency_slow);
    $display("read-and-clear miss latency %0d cycles at T_RCD 20, %0d at T_RCD 200", latency_fast,
             latency_slow);
    if (latency_slow < 200 || latency_slow < latency_fast + 150) begin
      error($sformatf("T_RCD of 200 not applied: miss latency %0d, was %0d", latency_slow,
                      latency_fast));
    end

    // every writable register written and read back
    written[REG_NODE_ID]      = 16'd5;
    written[REG_NEXT_NODE_ID] = 16'd6;
    written[REG_CONTROL]      = 16'd0;
    written[REG_T_RCD]        = 16'd21;
    written[REG_T_RC]         = 16'd70;
    written[REG_T_RDA_ACT]    = 16'd40;
    written[REG_T_WRA_ACT]    = 16'd72;
    written[REG_T_RRD]        = 16'd7;
    written[REG_T_WTR]        = 16'd12;
    written[REG_T_RTW]        = 16'd9;
    written[REG_T_RFC]        = 16'd320;
    written[REG_T_REFI]       = 16'd4000;
    written[REG_T_RP]         = 16'd25;
    foreach (written[address]) begin
      cfg_write(8'(address), written[address]);
    end
    foreach (written[address]) begin
      cfg_expect_read(8'(address), written[address]);
    end
    cfg_write(REG_CONTROL, 16'd1);
    cfg_expect_read(REG_CONTROL, 16'd1);
    cfg_settle();

    // drops
    dropped_flit(1'b0);
    dropped_flit(1'b1);
    dropped_flit(1'b0);
    random_traffic(150, lines, 20, 20, 10, 2, 4);
    quiesce(40000);

    // status counters, once the snapshot has crossed
    cfg_poll(REG_ACC_COUNT, 16'(model.accumulates), "ACC_COUNT");
    cfg_poll(REG_RDC_COUNT, 16'(model.read_clears), "RDC_COUNT");
    cfg_poll(REG_MISS_COUNT, 16'(model.first_touches), "MISS_COUNT");
    cfg_poll(REG_DROP_COUNT, 16'(model.drops), "DROP_COUNT");
    cfg_poll(REG_STATUS, 16'h0003, "STATUS");

    sweep(40000);
  endtask

  // ---------------------------------------------------------------------------
  // reset_clk: rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  bit traffic_on = 1'b0;

  task automatic background(input int lines [$], input int percent_transit);
    while (traffic_on) begin
      random_traffic(1, lines, 15, percent_transit, 10, 3, 3);
    end
  endtask

  task automatic run_reset_clk();
    int     kept_lines [$];
    int     cached [$];
    int     fresh [$];
    longint latency;

    watchdog_cycles = 200000;
    cfg_write(REG_NODE_ID, 16'd4);
    cfg_write(REG_NEXT_NODE_ID, 16'd5);
    cfg_settle();

    // lines written back to DRAM before the reset, which must survive it
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 4; set++) begin
        kept_lines.push_back(line_at(bank, set, 0));
        kept_lines.push_back(line_at(bank, set, 1));
        cached.push_back(line_at(bank, set, 2));
        cached.push_back(line_at(bank, set, 3));
        fresh.push_back(line_at(bank, 8 + set, 0));
      end
    end
    foreach (kept_lines[i]) begin
      accumulate(kept_lines[i], 8'hff, random_lanes());
    end
    foreach (cached[i]) begin
      accumulate(cached[i], 8'hff, random_lanes());
    end
    quiesce(40000);
    wait_cycles(2000);
    foreach (kept_lines[i]) begin
      model.keep(kept_lines[i]);
    end

    // reset during misses and during a configuration transfer
    traffic_on = 1'b1;
    fork
      background(cached, 20);
    join_none
    wait_cycles(300);
    cfg_write(REG_T_RCD, 16'd200);
    cfg_drain();
    wait_cycles(2);
    pulse_rst_n(20);
    traffic_on = 1'b0;
    wait_credits_full(5000);
    model.copy_all();
    quiesce(40000);

    // the fresh copy holds NODE_ID 4 and T_RCD 200
    probe_latency(fresh[0], latency);
    if (latency < 200) begin
      error($sformatf("T_RCD written before rst_n not applied after it: miss latency %0d", latency));
    end
    cfg_write(REG_T_RCD, 16'd20);
    cfg_settle();

    // reset during refresh, which is made frequent for it
    cfg_write(REG_T_REFI, 16'd600);
    cfg_settle();
    traffic_on = 1'b1;
    fork
      background(fresh, 10);
    join_none
    wait_cycles(400 + $urandom % 300);
    pulse_rst_n(12);
    traffic_on = 1'b0;
    wait_credits_full(5000);
    quiesce(40000);
    cfg_write(REG_T_REFI, 16'd4166);
    cfg_settle();

    // accesses offered from the first cycle after the reset, refused until
    // the credits return
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(4);
    accumulate(fresh[3], 8'hff, random_lanes());
    read_clear(fresh[3]);
    transit(1'b0);
    forward_response();
    wait_cycles(4);
    rst_n = 1'b1;
    wait_credits_full(5000);
    quiesce(40000);

    sweep(60000);
    foreach (kept_lines[i]) begin
      accumulate(kept_lines[i], 8'($urandom), random_lanes());
    end
    sweep(60000);
  endtask

  // ---------------------------------------------------------------------------
  // reset_cfg: cfg_rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic check_node_kept(input int lines [$], input string when);
    longint credits_before;
    credits_before = credits_in_cfg_reset;
    traffic_on = 1'b1;
    fork
      background(lines, 25);
    join_none
    wait_cycles(150);
    fork
      pulse_cfg_rst_n(4);
      for (int i = 0; i < 8; i++) begin
        wait_cycles(3);
        transit(1'b1);
      end
    join
    if (credits_in_cfg_reset == credits_before) begin
      error($sformatf("ring stalled during cfg_rst_n %s", when));
    end
    cfg_expect_read(REG_NODE_ID, 16'd0);
    for (int address = 1; address <= REG_T_RP; address++) begin
      cfg_expect_read(8'(address), register_reset(8'(address)));
    end
    wait_cycles(600);
    traffic_on = 1'b0;
    quiesce(40000);
  endtask

  task automatic run_reset_cfg();
    int lines [$];
    watchdog_cycles = 150000;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 6; set++) begin
        lines.push_back(line_at(bank, set, set % 3));
      end
    end

    // after one write
    cfg_write(REG_NODE_ID, 16'd2);
    cfg_settle();
    warm(lines);
    check_node_kept(lines, "after one write");

    // after two writes, each carried by its own transfer
    cfg_write(REG_NODE_ID, 16'd3);
    cfg_settle();
    cfg_write(REG_T_RCD, 16'd24);
    cfg_settle();
    check_node_kept(lines, "after two writes");

    // during a write, with a write in the first cycle after the reset
    cfg_write(REG_NODE_ID, 16'd3);
    cfg_settle();
    traffic_on = 1'b1;
    fork
      background(lines, 25);
    join_none
    wait_cycles(100);
    cfg_write(REG_T_RCD, 16'd30);
    cfg_drain();
    wait_cfg_cycles(1);
    pulse_cfg_rst_n(3);
    cfg_write(REG_NODE_ID, 16'd3);
    cfg_expect_read(REG_NODE_ID, 16'd3);
    cfg_expect_read(REG_T_RCD, register_reset(REG_T_RCD));
    wait_cycles(800);
    traffic_on = 1'b0;
    quiesce(40000);
    cfg_settle();

    random_traffic(200, lines, 15, 20, 10, 1, 4);
    quiesce(40000);
    sweep(40000);
  endtask

  // ---------------------------------------------------------------------------
  // hazards: same line, victim of the previous slot, tokens, pending ways
  // ---------------------------------------------------------------------------

  task automatic run_hazards();
    int first;
    int second;
    int third;
    int fourth;
    int tiny [$];

    watchdog_cycles = 200000;

    // back-to-back same-line accumulates, and two lines of one set alternating
    first  = line_at(0, 5, 0);
    second = line_at(0, 5, 1);
    make_resident(first, random_lanes());
    make_resident(second, random_lanes());
    for (int i = 0; i < 64; i++) begin
      accumulate(first, 8'($urandom), random_lanes());
    end
    for (int i = 0; i < 64; i++) begin
      accumulate((i % 2 == 0) ? first : second, 8'($urandom), random_lanes());
    end
    for (int i = 0; i < 64; i++) begin
      accumulate((i % 3 == 0) ? first : line_at(0, 6, 0), 8'($urandom), random_lanes());
    end
    read_clear(first);
    read_clear(second);
    quiesce(20000);

    // a miss evicting the line written in the previous slot, the other way
    // being fill-pending
    for (int set = 30; set < 38; set++) begin
      first  = line_at(set % BANKS, set, 0);
      second = line_at(set % BANKS, set, 1);
      third  = line_at(set % BANKS, set, 2);
      fourth = line_at(set % BANKS, set, 3);
      make_resident(second, random_lanes());
      make_resident(first, random_lanes());
      accumulate(first, 8'hff, random_lanes());
      accumulate(third, 8'hff, random_lanes());
      accumulate(first, 8'($urandom), random_lanes());
      accumulate(fourth, 8'hff, random_lanes());
      quiesce(20000);
    end

    // both ways fill-pending, then a third miss to the set
    for (int bank = 0; bank < BANKS; bank++) begin
      accumulate(line_at(bank, 45, 0), 8'hff, random_lanes());
      accumulate(line_at(bank, 45, 1), 8'hff, random_lanes());
      accumulate(line_at(bank, 45, 2), 8'hff, random_lanes());
      accumulate(line_at(bank, 45, 0), 8'hff, random_lanes());
      read_clear(line_at(bank, 45, 1));
      accumulate(line_at(bank, 45, 3), 8'hff, random_lanes());
    end
    quiesce(40000);

    // every token of a bank outstanding, with hits queued behind, under a
    // long activate-to-read delay
    cfg_write(REG_T_RCD, 16'd150);
    cfg_settle();
    make_resident(line_at(2, 100, 0), random_lanes());
    for (int set = 101; set < 115; set++) begin
      accumulate(line_at(2, set, 0), 8'hff, random_lanes());
      accumulate(line_at(2, 100, 0), 8'hff, random_lanes());
    end
    for (int set = 101; set < 105; set++) begin
      accumulate(line_at(1, set, 5), 8'hff, random_lanes());
    end
    quiesce(60000);
    cfg_write(REG_T_RCD, 16'd20);
    cfg_settle();

    // random traffic over one bank, two sets and five tags
    for (int set = 0; set < 2; set++) begin
      for (int tag = 0; tag < 5; tag++) begin
        tiny.push_back(line_at(3, 120 + set, tag));
      end
    end
    random_traffic(500, tiny, 15, 0, 0, 0, 8);
    quiesce(60000);

    sweep(60000);
  endtask

  // ---------------------------------------------------------------------------
  // pass_local: transit traffic while a bank is stalled
  // ---------------------------------------------------------------------------

  task automatic run_pass_local();
    int     others [$];
    longint held_before;
    watchdog_cycles = 100000;

    transit(1'b1);
    quiesce(1000);
    latency_base  = latency_last;
    latency_check = 1'b1;

    for (int bank = 1; bank < BANKS; bank++) begin
      for (int set = 0; set < 8; set++) begin
        others.push_back(line_at(bank, set, 0));
      end
    end

    // read-and-clears of uncached lines hold bank 0, local flits back up
    // behind it, and transit flits must keep their idle latency
    for (int set = 0; set < 10; set++) begin
      read_clear(line_at(0, 64 + set, 1));
      accumulate(line_at(0, 64 + set, 1), 8'hff, random_lanes());
      accumulate(line_at(0, 64 + set, 2), 8'hff, random_lanes());
    end
    for (int i = 0; i < 40; i++) begin
      accumulate(others[$urandom % others.size()], 8'hff, random_lanes());
    end
    held_before = west_blocked[CLASS_LOCAL];
    fork
      for (int i = 0; i < 300; i++) begin
        if (i % 50 < 10) begin
          transit($urandom_range(1, 0));
        end else begin
          wait_cycles($urandom_range(4, 0));
          transit($urandom_range(1, 0));
        end
        if (i % 7 == 0) begin
          forward_response();
        end
      end
    join
    if (west_blocked[CLASS_LOCAL] - held_before < 200) begin
      error($sformatf("local flits held for only %0d cycles", west_blocked[CLASS_LOCAL] - held_before));
    end
    quiesce(60000);
    latency_check = 1'b0;
    $display("pass-through %0d cycles idle, %0d at most under local back-pressure", latency_base,
             latency_max);
    sweep(40000);
  endtask

  // ---------------------------------------------------------------------------
  // mixed: every kind of flit under random back-pressure, status counters
  // ---------------------------------------------------------------------------

  task automatic run_mixed();
    int          lines [$];
    int unsigned local_operations;
    logic [15:0] misses;

    watchdog_cycles = 150000;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 12; set++) begin
        for (int tag = 0; tag < 4; tag++) begin
          lines.push_back(line_at(bank, set * 9, tag));
        end
      end
    end

    for (int phase = 0; phase < 16; phase++) begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        drain_percent[c] = ($urandom % 4 == 0) ? $urandom_range(60, 5) : 100;
      end
      if (phase % 4 == 3) begin
        dropped_flit(phase % 8 == 3);
      end
      random_traffic(160, lines, 20, 20, 10, phase % 3, 6);
    end
    for (int c = 0; c < RING_CLASSES; c++) begin
      drain_percent[c] = 100;
    end
    quiesce(60000);
    sweep(60000);

    // status counters once the snapshot has crossed
    local_operations = model.accumulates + model.read_clears;
    cfg_poll(REG_ACC_COUNT, 16'(model.accumulates), "ACC_COUNT");
    cfg_poll(REG_RDC_COUNT, 16'(model.read_clears), "RDC_COUNT");
    cfg_poll(REG_DROP_COUNT, 16'(model.drops), "DROP_COUNT");
    cfg_read(REG_MISS_COUNT, misses);
    if (misses < 16'(model.first_touches) || misses > 16'(local_operations)) begin
      error($sformatf("MISS_COUNT %0d outside %0d to %0d", misses, model.first_touches,
                      local_operations));
    end
  endtask

  // ---------------------------------------------------------------------------
  // response_classes: both response classes, the dateline and drops
  // ---------------------------------------------------------------------------

  // Each response class is held, slowed or left free in turn while the
  // other drains, with responses of both classes in both directions and a
  // share that no node can take.
  task automatic class_phases(input logic [2:0] node, input logic [2:0] next, input int lines [$]);
    cfg_write(REG_NODE_ID, 16'(node));
    cfg_write(REG_NEXT_NODE_ID, 16'(next));
    cfg_settle();
    $display("node %0d, next node %0d", dut_node, next_node);

    for (int phase = 0; phase < 8; phase++) begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        drain_percent[c] = 100;
      end
      case (phase % 4)
        0:       drain_percent[CLASS_RESPONSE] = 0;
        1:       drain_percent[CLASS_WRAP]     = 0;
        2: begin
          drain_percent[CLASS_RESPONSE] = $urandom_range(40, 5);
          drain_percent[CLASS_WRAP]     = $urandom_range(40, 5);
        end
        default: drain_percent[CLASS_LOCAL]    = $urandom_range(60, 10);
      endcase
      dropped_flit(phase == 5);
      fork
        random_traffic(150, lines, 25, 10, 35, phase % 2, 6);
        begin
          wait_cycles(300);
          for (int c = 0; c < RING_CLASSES; c++) begin
            drain_percent[c] = 100;
          end
        end
      join
    end
    quiesce(40000);

    stream_past_locals(CLASS_RESPONSE, lines);
    stream_past_locals(CLASS_WRAP, lines);
  endtask

  function automatic logic [2:0] node_in_class(input int class_index, input bit forwarded,
                                               output bit found);
    logic [2:0] nodes [$];
    for (int node = 0; node < 8; node++) begin
      if (forwarded && 3'(node) == dut_node) begin
        continue;
      end
      if (send_class(3'(node), dut_node, next_node) == class_index) begin
        nodes.push_back(3'(node));
      end
    end
    found = nodes.size() != 0;
    return found ? nodes[$urandom % nodes.size()] : dut_node;
  endfunction

  // A long stream of forwarded responses in one class, with the downstream
  // slow in that class, must let the local responses of the class through.
  // All eight leave before the stream has left the upstream, since each
  // waits for at most one forwarded grant once it is at the head.
  localparam int STREAM_LENGTH = 400;

  task automatic stream_past_locals(input int class_index, input int lines [$]);
    line_t lanes;
    bit    found;
    void'(node_in_class(class_index, 1'b1, found));
    if (!found) begin
      return;
    end
    drain_percent[class_index] = 25;
    for (int i = 0; i < 8; i++) begin
      lanes      = random_lanes();
      lanes[2:0] = node_in_class(class_index, 1'b0, found);
      push(make_flit(FLIT_READ_CLEAR, dut_node, 8'($urandom), address_t'(lines[i * 3]), lanes), 1'b0);
    end
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      lanes          = random_lanes();
      lanes[255:224] = {8'h5a, 24'(forward_serial)};
      forward_serial++;
      push(make_flit(FLIT_RESPONSE, node_in_class(class_index, 1'b1, found), 8'hff,
                     address_t'($urandom), lanes), 1'b1);
    end
    while ((up_queue[CLASS_LOCAL].size() != 0 || response_expect.size() != 0)
           && up_queue[CLASS_RESPONSE].size() + up_queue[CLASS_WRAP].size() != 0) begin
      @(negedge clk);
    end
    if (up_queue[CLASS_LOCAL].size() != 0 || response_expect.size() != 0) begin
      error($sformatf("%0d local responses in class %0d still waited when %0d forwarded ones had passed",
                      response_expect.size(), class_index, STREAM_LENGTH));
    end
    drain_percent[class_index] = 100;
    quiesce(40000);
  endtask

  task automatic run_response_classes();
    int lines [$];

    watchdog_cycles = 150000;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 6; set++) begin
        lines.push_back(line_at(bank, 30 + set, set % 2));
      end
    end
    warm(lines);

    // node IDs with a gap ahead, the dateline, and a ring of one
    drop_percent = 20;
    class_phases(3'd2, 3'd5, lines);
    class_phases(3'd6, 3'd1, lines);
    class_phases(3'd3, 3'd3, lines);
    drop_percent = 0;
    $display("forwarded responses dropped %0d, local responses dropped %0d", sent_dropped,
             response_drops);
    if (sent_dropped == 0 || response_drops == 0) begin
      error("no forwarded or no local response was addressed to a node that cannot exist");
    end

    // counters, then every line read back at a stop whose responses all leave
    cfg_write(REG_NODE_ID, 16'd0);
    cfg_write(REG_NEXT_NODE_ID, 16'd1);
    cfg_settle();
    cfg_poll(REG_DROP_COUNT, 16'(model.drops), "DROP_COUNT");
    cfg_poll(REG_RDC_COUNT, 16'(model.read_clears), "RDC_COUNT");
    cfg_poll(REG_ACC_COUNT, 16'(model.accumulates), "ACC_COUNT");
    check_pressure(CLASS_RESPONSE);
    sweep(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Lines by DRAM bank and cache set
  // ---------------------------------------------------------------------------

  localparam int DRAM_BANKS = 1 << DFI_BANK_W;
  localparam int BANK_LINES = 1 << (ADDR_W - DFI_BANK_W);

  // A miss into a set that holds fewer than two of these lines since the
  // last rst_n has a clean victim.
  int set_lines [int];
  bit claimed [int];
  int upper_next = 0;

  function automatic int set_key(input int line);
    return int'(bank_of(address_t'(line))) * SETS + (line >> 2) % SETS;
  endfunction

  function automatic int lines_in_set(input int line);
    int key;
    key = set_key(line);
    return set_lines.exists(key) ? set_lines[key] : 0;
  endfunction

  // untouched line, clean victim
  function automatic int fresh_line(input int dram_bank, input int cache_bank);
    int line;
    for (int tries = 0; tries < BANK_LINES; tries++) begin
      upper_next = (upper_next + 1) % BANK_LINES;
      line       = upper_next * DRAM_BANKS + dram_bank;
      if ((cache_bank < 0 || int'(bank_of(address_t'(line))) == cache_bank)
          && !model.value.exists(line) && !claimed.exists(line) && lines_in_set(line) < WAYS) begin
        set_lines[set_key(line)] = lines_in_set(line) + 1;
        claimed[line] = 1'b1;
        return line;
      end
    end
    error($sformatf("no free line in DRAM bank %0d", dram_bank));
    return 0;
  endfunction

  // untouched line of the same set
  function automatic int same_set_line(input int line, input int dram_bank);
    int candidate;
    for (int tag = 0; tag < (1 << TAG_W); tag++) begin
      candidate = line_at(int'(bank_of(address_t'(line))), (line >> 2) % SETS, tag);
      if (candidate != line && !model.value.exists(candidate) && !claimed.exists(candidate)
          && (dram_bank < 0 || candidate % DRAM_BANKS == dram_bank)) begin
        claimed[candidate] = 1'b1;
        return candidate;
      end
    end
    error($sformatf("no free line beside %05h", line));
    return 0;
  endfunction

  // Two dirty lines fill an empty set. The read-and-clear of the newer one
  // returns after both fills and leaves the older one least recently used,
  // so a miss on the returned line evicts the older one.
  task automatic dirty_set(input int cache_bank, input int victim_bank, input int miss_bank, output int miss);
    int victim;
    int other;
    do begin
      victim = fresh_line(victim_bank, cache_bank);
    end while (lines_in_set(victim) != 1);
    set_lines[set_key(victim)] = WAYS;
    other = same_set_line(victim, -1);
    accumulate(victim, 8'hff, random_lanes());
    accumulate(other, 8'hff, random_lanes());
    read_clear(other);
    miss = same_set_line(victim, miss_bank);
  endtask

  // Timed sequences start on an even cycle to meet the banks' two-cycle slots
  // in one phase.
  task automatic align_slot();
    @(negedge clk);
    if (cycle % 2 != 0) begin
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Timed command sequences
  // ---------------------------------------------------------------------------

  // A record is taken when the read of the record ahead of it leaves, so a
  // record ahead in another DRAM bank adds one T_RCD to the path.
  localparam int PATH_ACTIVATE      = 0;  // record ahead, then a miss in another DRAM bank
  localparam int PATH_SAME_BANK     = 1;  // two misses in one DRAM bank
  localparam int PATH_READ_TO_ROW   = 2;  // record ahead, then two misses in one DRAM bank
  localparam int PATH_WRITE_TO_ROW  = 3;  // record ahead, then a dirty victim in the miss's DRAM bank
  localparam int PATH_WRITE_TO_READ = 4;  // a dirty victim in another DRAM bank
  localparam int PATH_READ_TO_WRITE = 5;  // record ahead, then a dirty victim in another DRAM bank

  task automatic timed_path(input int path, output longint latency);
    int ahead;
    int first;
    int last;
    ahead = -1;
    first = -1;
    case (path)
      PATH_ACTIVATE: begin
        ahead = fresh_line(0, 0);
        last  = fresh_line(1, 1);
      end
      PATH_SAME_BANK: begin
        first = fresh_line(2, 0);
        last  = fresh_line(2, 1);
      end
      PATH_READ_TO_ROW: begin
        ahead = fresh_line(3, 0);
        first = fresh_line(4, 1);
        last  = fresh_line(4, 2);
      end
      PATH_WRITE_TO_ROW: begin
        dirty_set(1, 5, 5, last);
        ahead = fresh_line(6, 0);
      end
      PATH_WRITE_TO_READ: begin
        dirty_set(1, 7, 6, last);
      end
      default: begin
        dirty_set(1, 8, 9, last);
        ahead = fresh_line(10, 0);
      end
    endcase
    quiesce(20000);
    wait_cycles(100);

    align_slot();
    if (ahead >= 0) begin
      accumulate(ahead, 8'hff, random_lanes());
      wait_cycles(4);
    end
    if (first >= 0) begin
      accumulate(first, 8'hff, random_lanes());
      wait_cycles(4);
    end
    read_clear(last);
    quiesce(20000);
    latency = response_latency;
  endtask

  // The banks' slots round a fill to an even cycle, so one more cycle of a
  // register moves the latency by zero or two. Summed over both values of
  // the other register the move is two for each time the register lies on
  // the path.
  task automatic timing_grid(input int path,
                             input logic [7:0] first_register, input int first_value, input int first_count,
                             input logic [7:0] second_register, input int second_value, input int second_count);
    longint latency [2][2];
    int     first_move;
    int     second_move;

    for (int second = 0; second < 2; second++) begin
      for (int first = 0; first < 2; first++) begin
        cfg_write(first_register, 16'(first_value + first));
        cfg_write(second_register, 16'(second_value + second));
        cfg_settle();
        timed_path(path, latency[first][second]);
      end
    end
    cfg_write(first_register, register_reset(first_register));
    cfg_write(second_register, register_reset(second_register));
    cfg_settle();

    first_move  = int'(latency[1][0] - latency[0][0] + latency[1][1] - latency[0][1]);
    second_move = int'(latency[0][1] - latency[0][0] + latency[1][1] - latency[1][0]);
    $display("timing path %0d: registers %02h and %02h, latencies %0d %0d %0d %0d, moves %0d and %0d", path,
             first_register, second_register, latency[0][0], latency[1][0], latency[0][1], latency[1][1],
             first_move, second_move);
    if (first_move != 2 * first_count) begin
      error($sformatf("register %02h from %0d to %0d moved the path %0d by %0d cycles over both phases, expected %0d",
                      first_register, first_value, first_value + 1, path, first_move, 2 * first_count));
    end
    if (second_move != 2 * second_count) begin
      error($sformatf("register %02h from %0d to %0d moved the path %0d by %0d cycles over both phases, expected %0d",
                      second_register, second_value, second_value + 1, path, second_move, 2 * second_count));
    end
  endtask

  // every DRAM bank, each with its own timers
  task automatic bank_sweep(input string setting);
    int     misses [DRAM_BANKS];
    int     seconds [DRAM_BANKS];
    longint latency [DRAM_BANKS];

    for (int dram = 0; dram < DRAM_BANKS; dram++) begin
      dirty_set(1, dram, dram, misses[dram]);
      seconds[dram] = fresh_line(dram, 2);
    end
    quiesce(40000);
    wait_cycles(100);

    for (int dram = 0; dram < DRAM_BANKS; dram++) begin
      align_slot();
      read_clear(misses[dram]);
      wait_cycles(4);
      read_clear(seconds[dram]);
      quiesce(20000);
      latency[dram] = response_latency;
      wait_cycles(200);
    end
    $display("DRAM bank sweep at %s: latency %0d in bank 0", setting, latency[0]);
    for (int dram = 1; dram < DRAM_BANKS; dram++) begin
      if (latency[dram] != latency[0]) begin
        error($sformatf("DRAM bank %0d at %s: latency %0d, bank 0 took %0d", dram, setting, latency[dram],
                        latency[0]));
      end
    end
  endtask

  // The measurements run with refresh off, and the PHY needs a refresh at
  // least every nine default intervals. One is let through between groups.
  task automatic refresh_once();
    cfg_write(REG_T_REFI, 16'd400);
    cfg_settle();
    cfg_write(REG_CONTROL, 16'd1);
    cfg_settle();
    cfg_write(REG_CONTROL, 16'd0);
    cfg_write(REG_T_REFI, T_REFI_RESET);
    cfg_settle();
  endtask

  // ---------------------------------------------------------------------------
  // dram_timing: each timing register on the command stream, each DRAM bank
  // ---------------------------------------------------------------------------

  task automatic run_dram_timing();
    watchdog_cycles = 150000;
    cfg_write(REG_CONTROL, 16'd0);
    cfg_settle();

    // single registers
    timing_grid(PATH_ACTIVATE, REG_T_RCD, 20, 1, REG_T_RRD, 30, 1);
    timing_grid(PATH_SAME_BANK, REG_T_RC, 64, 1, REG_T_RCD, 20, 1);
    refresh_once();
    timing_grid(PATH_READ_TO_ROW, REG_T_RDA_ACT, 34, 1, REG_T_RCD, 40, 3);
    timing_grid(PATH_WRITE_TO_ROW, REG_T_WRA_ACT, 68, 1, REG_T_RCD, 20, 3);
    refresh_once();
    timing_grid(PATH_WRITE_TO_READ, REG_T_WTR, 30, 1, REG_T_RCD, 20, 1);
    timing_grid(PATH_READ_TO_WRITE, REG_T_RTW, 30, 1, REG_T_WTR, 30, 1);
    refresh_once();

    // per-bank timers
    cfg_write(REG_T_RC, 16'd101);
    cfg_write(REG_T_WRA_ACT, 16'd99);
    cfg_settle();
    bank_sweep("T_RC 101, T_WRA_ACT 99");
    refresh_once();
    cfg_write(REG_T_RC, 16'(T_RC_RESET));
    cfg_write(REG_T_WRA_ACT, 16'(T_WRA_ACT_RESET));
    cfg_write(REG_T_RCD, 16'd40);
    cfg_write(REG_T_RDA_ACT, 16'd35);
    cfg_settle();
    bank_sweep("T_RCD 40, T_RDA_ACT 35");
    cfg_write(REG_T_RCD, 16'(T_RCD_RESET));
    cfg_write(REG_T_RDA_ACT, 16'(T_RDA_ACT_RESET));
    cfg_write(REG_CONTROL, 16'd1);
    cfg_settle();

    // every line above missed exactly once
    cfg_poll(REG_MISS_COUNT, 16'(model.first_touches), "MISS_COUNT");
    sweep(60000);
  endtask

  // ---------------------------------------------------------------------------
  // refresh: cadence, enable and the full width of T_REFI
  // ---------------------------------------------------------------------------

  // A refresh holds every command for T_RFC, which leaves a gap in a steady
  // stream of responses.
  task automatic probe_refresh(input int length, input int spacing, input int gap, output longint stalls [$]);
    int first;
    first = arrivals.size();
    for (int i = 0; i < length / spacing; i++) begin
      read_clear(fresh_line(i % DRAM_BANKS, i % BANKS));
      wait_cycles(spacing);
    end
    quiesce(40000);
    stalls.delete();
    for (int i = first + 1; i < arrivals.size(); i++) begin
      if (arrivals[i].cycle - arrivals[i - 1].cycle > gap) begin
        stalls.push_back(arrivals[i].cycle);
      end
    end
  endtask

  task automatic run_refresh();
    longint stalls [$];
    int     interval;

    watchdog_cycles = 100000;

    // cadence, with a long T_RFC and the interval restarted
    interval = 2000;
    cfg_write(REG_CONTROL, 16'd0);
    cfg_write(REG_T_RFC, 16'd600);
    cfg_write(REG_T_REFI, 16'(interval));
    cfg_settle();
    cfg_write(REG_CONTROL, 16'd1);
    cfg_settle();
    probe_refresh(10000, 60, 300, stalls);
    $display("refresh every %0d: %0d stalls in 10000 cycles", interval, stalls.size());
    if (stalls.size() < 4 || stalls.size() > 6) begin
      error($sformatf("%0d refresh stalls in 10000 cycles at T_REFI %0d", stalls.size(), interval));
    end
    for (int i = 1; i < stalls.size(); i++) begin
      if (stalls[i] - stalls[i - 1] < interval - 100 || stalls[i] - stalls[i - 1] > interval + 100) begin
        error($sformatf("refreshes %0d cycles apart at T_REFI %0d", stalls[i] - stalls[i - 1], interval));
      end
    end

    // refresh off
    cfg_write(REG_CONTROL, 16'd0);
    cfg_settle();
    probe_refresh(6000, 60, 300, stalls);
    if (stalls.size() != 0) begin
      error($sformatf("%0d refresh stalls with refresh off", stalls.size()));
    end

    // T_REFI above 32767
    interval = 33268;
    cfg_write(REG_T_RFC, 16'd400);
    cfg_write(REG_T_REFI, 16'(interval));
    cfg_settle();
    cfg_write(REG_CONTROL, 16'd1);
    cfg_settle();
    probe_refresh(5000, 60, 200, stalls);
    $display("refresh every %0d: %0d stalls in 5000 cycles", interval, stalls.size());
    if (stalls.size() > 1) begin
      error($sformatf("%0d refresh stalls in 5000 cycles at T_REFI %0d", stalls.size(), interval));
    end

    // defaults, interval restarted
    cfg_write(REG_CONTROL, 16'd0);
    cfg_write(REG_T_RFC, 16'(T_RFC_RESET));
    cfg_write(REG_T_REFI, T_REFI_RESET);
    cfg_settle();
    cfg_write(REG_CONTROL, 16'd1);
    cfg_settle();
    sweep(60000);
  endtask

  // ---------------------------------------------------------------------------
  // dram_start: misses waiting for the DRAM after power-up and after rst_n
  // ---------------------------------------------------------------------------

  // accumulate, then read-and-clear, in every bank
  task automatic start_burst(input int pair [$]);
    for (int bank = 0; bank < BANKS; bank++) begin
      accumulate(pair[2 * bank], 8'hff, random_lanes());
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      read_clear(pair[2 * bank + 1]);
    end
  endtask

  // The read-and-clears' records wait at the arbiter together, so their
  // responses leave in round-robin bank order.
  task automatic check_burst(input int pair [$], input int from, input string when, output longint start);
    int banks [$];
    quiesce(20000);
    start = -1;
    for (int i = from; i < arrivals.size(); i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (arrivals[i].line == pair[2 * bank + 1]) begin
          banks.push_back(bank);
          if (start < 0) begin
            start = arrivals[i].cycle - credit_cycle;
          end
        end
      end
    end
    $display("%s: read-and-clear responses from banks %p, first %0d cycles after the first credit", when,
             banks, start);
    if (banks.size() != BANKS) begin
      error($sformatf("%s: %0d of %0d responses", when, banks.size(), BANKS));
      return;
    end
    for (int i = 1; i < BANKS; i++) begin
      if (banks[i] != (banks[i - 1] + 1) % BANKS) begin
        error($sformatf("%s: responses from banks %p, not in round-robin order", when, banks));
        return;
      end
    end
  endtask

  // Each line is written back to DRAM by two misses in its set. The read of
  // the second waits for that write, so its response marks the line as in
  // DRAM.
  task automatic write_back(input int lines [$]);
    int evictors [$];

    foreach (lines[i]) begin
      accumulate(lines[i], 8'hff, random_lanes());
    end
    quiesce(40000);
    foreach (lines[i]) begin
      evictors.push_back(same_set_line(lines[i], -1));
      evictors.push_back(same_set_line(lines[i], -1));
    end
    foreach (evictors[i]) begin
      accumulate(evictors[i], 8'hff, random_lanes());
    end
    for (int i = 1; i < evictors.size(); i += 2) begin
      read_clear(evictors[i]);
    end
    quiesce(40000);
    foreach (lines[i]) begin
      model.keep(lines[i]);
    end
  endtask

  task automatic run_dram_start();
    int     fresh_pair [$];
    int     kept_pair [$];
    int     kept_load [$];
    int     kept [$];
    int     from;
    longint power_up;
    longint after_reset;

    watchdog_cycles = 100000;

    // power-up, burst queued before DRAM ready
    for (int bank = 0; bank < BANKS; bank++) begin
      fresh_pair.push_back(fresh_line(2 * bank, bank));
      fresh_pair.push_back(fresh_line(2 * bank + 1, bank));
    end
    from = arrivals.size();
    start_burst(fresh_pair);
    check_burst(fresh_pair, from, "power-up", power_up);

    // lines written back to DRAM
    for (int bank = 0; bank < BANKS; bank++) begin
      kept_pair.push_back(fresh_line(2 * bank, bank));
      kept_pair.push_back(fresh_line(2 * bank + 1, bank));
      for (int i = 0; i < 8; i++) begin
        kept_load.push_back(fresh_line((bank * 8 + i) % DRAM_BANKS, bank));
      end
    end
    kept = kept_pair;
    foreach (kept_load[i]) begin
      kept.push_back(kept_load[i]);
    end
    write_back(kept);

    // The PHY still holds dfi_init_complete after rst_n alone. The partition
    // takes it on the fourth cycle of its request instead of the eighteenth
    // at power-up, and the bank slots add one cycle either way.
    pulse_rst_n(20);
    set_lines.delete();
    from = arrivals.size();
    start_burst(kept_pair);
    check_burst(kept_pair, from, "after rst_n", after_reset);
    $display("initialisation %0d cycles shorter after rst_n alone than at power-up", power_up - after_reset);
    if (power_up - after_reset < 13 || power_up - after_reset > 15) begin
      error($sformatf("first fill %0d cycles earlier after rst_n alone than at power-up, expected 14 within a slot",
                      power_up - after_reset));
    end

    // eight misses in every bank at once
    pulse_rst_n(20);
    set_lines.delete();
    for (int i = 0; i < 8; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        accumulate(kept_load[bank * 8 + i], 8'hff, random_lanes());
      end
    end
    quiesce(40000);
    cfg_poll(REG_MISS_COUNT, 16'(kept_load.size()), "MISS_COUNT");
    sweep(60000);
  endtask

  // ---------------------------------------------------------------------------
  // miss_burst: every bank's misses released together after rst_n alone
  // ---------------------------------------------------------------------------

  // The tags of one bank's lines differ in the bits that each beat of a miss
  // record carries (header bits [15:11] and [20:16]), and every line holds a
  // value in DRAM, so a record built from parts of two would fetch a line that
  // was never written and the sweep would read it wrong.
  task automatic run_miss_burst();
    int burst [$];

    watchdog_cycles = 60000;
    for (int index = 0; index < INGRESS_DEPTH; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        burst.push_back(line_at(bank, 16 + index, 33 * (index + 1)));
      end
    end

    write_back(burst);

    // The misses reach the banks before DRAM ready, and every bank sends its
    // records as fast as its miss credits allow once it is.
    pulse_rst_n(20);
    foreach (burst[i]) begin
      accumulate(burst[i], 8'hff, random_lanes());
    end
    quiesce(40000);
    sweep(60000);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int seed;
    ring_in_valid   = 1'b0;
    ring_in_flit    = '0;
    ring_out_credit = '0;
    cfg_in_valid    = 1'b0;
    cfg_in_data     = '0;
    for (int c = 0; c < RING_CLASSES; c++) begin
      west_blocked[c] = 0;
      east_empty[c]   = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    bring_up();
    case (test_name)
      "workload":   run_workload();
      "misses":     run_misses();
      "read_clear": run_read_clear();
      "credits":    run_credits();
      "config":     run_config();
      "reset_clk":  run_reset_clk();
      "reset_cfg":  run_reset_cfg();
      "hazards":    run_hazards();
      "pass_local": run_pass_local();
      "mixed":      run_mixed();
      "dram_timing": run_dram_timing();
      "refresh":    run_refresh();
      "dram_start": run_dram_start();
      "miss_burst": run_miss_burst();
      "response_classes": run_response_classes();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    quiesce(40000);
    check_credits_full();
    conclude();
  end

endmodule
