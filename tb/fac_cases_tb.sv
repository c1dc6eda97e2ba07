// -----------------------------------------------------------------------------
// fac_cases_tb.sv : directed runs of protocol and ring corner cases
// -----------------------------------------------------------------------------

module fac_cases_tb;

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
  logic [RING_CLASSES-1:0] ring_in_credit;
  logic                ring_out_valid;
  logic [FLIT_W-1:0]   ring_out_flit;
  logic [RING_CLASSES-1:0] ring_out_credit = '0;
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

  // nodes as the neighbours see them
  logic [2:0] this_node = THIS_NODE;
  logic [2:0] next_node = NEXT_NODE;
  logic [2:0] requester = REQUESTER;

  // line values
  fac_ref_model model = new();

  // A round trip through the DRAM takes 300 cycles at the reset timing. The
  // extra 300 cover an all-bank refresh (T_RFC 299) falling inside it.
  localparam int MISS_WAIT = 600;

  // The four-phase crossing of a write, with margin.
  localparam int COPY_WAIT = 600;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int     errors          = 0;
  int     shown           = 0;
  longint watchdog_cycles = 30000;
  string  test_name;

  function automatic void error(input string text);
    errors++;
    shown++;
    if (shown <= 20) begin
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

  int     west_credits [RING_CLASSES]  = '{0, 0, 0, 0};
  int     west_returned [RING_CLASSES] = '{0, 0, 0, 0};
  flit_t  west_queue [$];
  longint west_sent [$];
  longint clear_sent [address_t];
  bit     forward_stream = 1'b0;
  bit     west_forwards  = 1'b0;
  int     forward_count  = 0;
  flit_t  forward_expect [$];

  // Destinations of the forwarded stream, drawn at random. Empty means any
  // node but this stop and the requester.
  logic [2:0] stream_nodes [$];
  int         dropped_sent   = 0;

  // With stream_transit set, every stream_transit-th cycle of the stream
  // carries a transit request instead.
  int         stream_transit = 0;

  // ring_in cycle of every forwarded response in the block, by its class
  // there, and of every request passing through
  longint     forward_in [RING_CLASSES][$];
  longint     transit_in [$];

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

  // A destination for the forwarded stream, drawn among those whose class
  // at this stop has an upstream credit when held is set, so that a class
  // without credits does not stop the other.
  function automatic bit stream_destination(input bit held, output logic [2:0] destination);
    logic [2:0] nodes [$];
    logic [2:0] choices [$];
    if (stream_nodes.size() != 0) begin
      nodes = stream_nodes;
    end else begin
      for (int node = 0; node < 8; node++) begin
        if (3'(node) != this_node && 3'(node) != requester) begin
          nodes.push_back(3'(node));
        end
      end
    end
    foreach (nodes[i]) begin
      if (!held || west_credits[(nodes[i] < this_node) ? CLASS_WRAP : CLASS_RESPONSE] >= 1) begin
        choices.push_back(nodes[i]);
      end
    end
    if (choices.size() == 0) begin
      return 1'b0;
    end
    destination = choices[$urandom % choices.size()];
    return 1'b1;
  endfunction

  // forwarded responses, numbered in lane 0
  function automatic flit_t stream_flit(input logic [2:0] destination);
    line_t lanes;
    lanes             = random_lanes();
    lanes[LANE_W-1:0] = LANE_W'(forward_count);
    forward_count++;
    return make_flit(FLIT_RESPONSE, destination, 8'hff, address_t'($urandom), lanes);
  endfunction

  // A response that no node past the block can hold is dropped on arrival.
  function automatic bit dropped_here(input flit_t flit);
    return kind_of(flit) == FLIT_RESPONSE
        && (destination_of(flit) == this_node
            || send_class(destination_of(flit), this_node, next_node) == NO_CLASS);
  endfunction

  // the cycle in which a flit reaches ring_in
  function automatic void note_sent(input flit_t flit);
    if (kind_of(flit) == FLIT_RESPONSE && !dropped_here(flit)) begin
      forward_in[class_of(flit, this_node)].push_back(cycle + 1);
    end else if (kind_of(flit) != FLIT_RESPONSE && destination_of(flit) != this_node) begin
      transit_in.push_back(cycle + 1);
    end
  endfunction

  // Requests queued here are injected and need two credits of their class,
  // or one while west_forwards is set, because the upstream then forwards
  // them. Responses need one. The forwarded stream takes any cycle that the
  // queue leaves free while a credit of its flit's class is held.
  always @(posedge clk) begin
    int         class_index;
    int         needed;
    bit         sent;
    flit_t      flit;
    logic [2:0] destination;

    ring_in_valid <= 1'b0;
    ring_in_flit  <= random_flit();
    sent          = 1'b0;

    if (!rst_n) begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        west_credits[c] = 0;
      end
    end else begin
      for (int c = 0; c < RING_CLASSES; c++) begin
        if (ring_in_credit[c]) begin
          west_credits[c]++;
          west_returned[c]++;
          if (west_credits[c] > RING_FIFO_DEPTH) begin
            error($sformatf("ring_in_credit class %0d returned beyond %0d", c, RING_FIFO_DEPTH));
          end
        end
      end

      if (west_queue.size() != 0) begin
        class_index = class_of(west_queue[0], this_node);
        needed      = (west_forwards || kind_of(west_queue[0]) == FLIT_RESPONSE) ? 1 : 2;
        if (west_credits[class_index] >= needed) begin
          flit = west_queue.pop_front();
          ring_in_valid <= 1'b1;
          ring_in_flit  <= flit;
          west_credits[class_index]--;
          west_sent.push_back(cycle);
          if (kind_of(flit) == FLIT_READ_CLEAR) begin
            clear_sent[line_address_of(flit)] = cycle;
          end
          note_sent(flit);
          sent = 1'b1;
        end
      end

      if (!sent && forward_stream && stream_transit != 0 && cycle % stream_transit == 0
          && west_credits[CLASS_TRANSIT] >= 1) begin
        flit = make_flit(FLIT_ACCUMULATE, transit_node(), 8'($urandom), address_t'($urandom),
                         random_lanes());
        ring_in_valid <= 1'b1;
        ring_in_flit  <= flit;
        west_credits[CLASS_TRANSIT]--;
        pass_expect.push_back(flit);
        note_sent(flit);
        sent = 1'b1;
      end

      if (!sent && forward_stream && stream_destination(1'b1, destination)) begin
        flit        = stream_flit(destination);
        class_index = class_of(flit, this_node);
        ring_in_valid <= 1'b1;
        ring_in_flit  <= flit;
        west_credits[class_index]--;
        if (dropped_here(flit)) begin
          dropped_sent++;
        end else begin
          forward_expect.push_back(flit);
        end
        note_sent(flit);
      end
    end
  end

  // ===========================================================================
  // Downstream stop
  // ===========================================================================

  int       east_held [RING_CLASSES]         = '{0, 0, 0, 0};
  int       east_owed [RING_CLASSES]         = '{0, 0, 0, 0};
  bit       east_drain [RING_CLASSES]        = '{1, 1, 1, 1};
  bit       east_paced [RING_CLASSES]        = '{0, 0, 0, 0};
  int       east_period [RING_CLASSES]       = '{2, 2, 2, 2};
  longint   east_phase [RING_CLASSES]        = '{0, 0, 0, 0};
  bit       east_refill [RING_CLASSES]       = '{0, 0, 0, 0};
  longint   east_credit_cycle [RING_CLASSES] = '{0, 0, 0, 0};
  int       east_stored [RING_CLASSES]       = '{0, 0, 0, 0};
  int       east_received [RING_CLASSES]     = '{0, 0, 0, 0};
  flit_t    pass_expect [$];
  flit_t    response_expect [$];
  int       forwarded_seen              = 0;
  int       responses_seen              = 0;
  longint   response_left_cycle         = 0;
  address_t response_left_line          = '0;

  // A credit returned in cycle n can carry a flit seen on ring_out in cycle
  // n + 4, a flit seen on ring_in in cycle n can leave in n + 3, and the
  // round robin over the four sources grants a waiting one within four
  // cycles.
  localparam int CREDIT_TO_FLIT = 4;
  localparam int PASS_CYCLES    = 3;
  localparam int MERGE_SOURCES  = 4;

  // merge state as seen from the ports
  longint   credit_times [RING_CLASSES][$];
  longint   last_departure [RING_CLASSES] = '{0, 0, 0, 0};
  longint   forward_left [RING_CLASSES]   = '{0, 0, 0, 0};
  longint   transit_left                  = 0;
  int       locals_passing [RING_CLASSES] = '{0, 0, 0, 0};
  bit       idle_reported [RING_CLASSES]  = '{0, 0, 0, 0};

  // While local_watch is set, every local response of local_watch_class
  // must leave by the second credit of its class that returns after the
  // local response before it left, or after local_watch_start.
  bit       local_watch       = 1'b0;
  int       local_watch_class = CLASS_RESPONSE;
  longint   local_watch_start = 0;
  longint   local_watch_from  = 0;
  longint   local_watch_credits [$];
  bit       local_watch_late  = 1'b0;

  function automatic string describe(input flit_t flit);
    string kind;
    case (kind_of(flit))
      FLIT_ACCUMULATE: kind = "accumulate";
      FLIT_READ_CLEAR: kind = "read-and-clear";
      FLIT_RESPONSE:   kind = "response";
      default:         kind = "reserved flit";
    endcase
    return $sformatf("%s for node %0d, line %05h", kind, destination_of(flit), line_address_of(flit));
  endfunction

  // Responses of one bank leave in the order of their requests, and the
  // order between banks is free.
  function automatic void check_response(input flit_t flit);
    int index;
    index = -1;
    for (int i = 0; i < response_expect.size(); i++) begin
      if (bank_of(line_address_of(response_expect[i])) == bank_of(line_address_of(flit))) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      error($sformatf("unexpected response %072h", flit));
      return;
    end
    if (flit !== response_expect[index]) begin
      error($sformatf("response line %05h: expected %072h seen %072h",
                      line_address_of(response_expect[index]), response_expect[index], flit));
    end
    response_expect.delete(index);
    responses_seen++;
  endfunction

  // Forwarded responses keep their order within their class at this stop.
  // Returns that class, or -1 for a flit that was not forwarded.
  function automatic int check_forward(input flit_t flit);
    int index;
    int arrival;
    index = -1;
    for (int i = 0; i < forward_expect.size(); i++) begin
      if (flit === forward_expect[i]) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      return -1;
    end
    arrival = class_of(flit, this_node);
    for (int i = 0; i < index; i++) begin
      if (class_of(forward_expect[i], this_node) == arrival) begin
        error($sformatf("forwarded response %0d left ahead of %0d (%s)", flit[LANE_W-1:0],
                        forward_expect[i][LANE_W-1:0], describe(forward_expect[i])));
        break;
      end
    end
    forward_expect.delete(index);
    forwarded_seen++;
    return arrival;
  endfunction

  // Requests that pass through keep their order.
  function automatic void check_request(input flit_t flit);
    if (pass_expect.size() == 0) begin
      error($sformatf("unexpected request on ring_out, %s", describe(flit)));
    end else if (flit !== pass_expect[0]) begin
      error($sformatf("ring_out carried %s, expected %s", describe(flit), describe(pass_expect[0])));
    end else begin
      void'(pass_expect.pop_front());
    end
  endfunction

  // class in which the forwarded responses of a class at this stop leave
  function automatic int leaving_class(input int arrival);
    return (next_node <= this_node) ? CLASS_RESPONSE : arrival;
  endfunction

  function automatic longint ready_cycle(input longint arrived, input longint ahead_left);
    return (ahead_left + 1 > arrived + PASS_CYCLES) ? ahead_left + 1 : arrived + PASS_CYCLES;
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
      if (forward_in[c].size() != 0 && leaving_class(c) == class_index
          && ready_cycle(forward_in[c][0], forward_left[c]) <= cycle) begin
        locals_passing[class_index]++;
        if (locals_passing[class_index] > 1) begin
          error($sformatf("local response for line %05h left in class %0d, the second while a forwarded response waited",
                          line_address_of(flit), class_index));
        end
        return;
      end
    end
  endfunction

  function automatic void clear_merge_state();
    for (int c = 0; c < RING_CLASSES; c++) begin
      credit_times[c].delete();
      forward_in[c].delete();
      last_departure[c] = 0;
      forward_left[c]   = 0;
      locals_passing[c] = 0;
      idle_reported[c]  = 1'b0;
    end
    transit_in.delete();
    transit_left = 0;
  endfunction

  task automatic watch_locals(input int class_index, input longint start);
    local_watch_class = class_index;
    local_watch_start = start;
    local_watch_from  = start;
    local_watch_late  = 1'b0;
    local_watch_credits.delete();
    local_watch       = 1'b1;
  endtask

  // A credit on ring_out_credit in this cycle has not yet reached the
  // design, so it is left out of the count that the design may spend.
  always @(posedge clk) begin
    logic [RING_CLASSES-1:0] credit;
    int                      class_index;
    int                      arrival;
    int                      visible;

    credit = '0;

    if (ring_out_valid) begin
      class_index = class_of(ring_out_flit, next_node);
      visible     = east_held[class_index] - int'(ring_out_credit[class_index]);
      if (visible < 1) begin
        error($sformatf("ring_out %s in class %0d without a credit", describe(ring_out_flit),
                        class_index));
      end
      east_held[class_index]--;
      east_received[class_index]++;
      if (east_paced[class_index] || east_refill[class_index]) begin
        east_stored[class_index]++;
      end else if (east_drain[class_index]) begin
        east_owed[class_index]++;
      end
      if (credit_times[class_index].size() != 0) begin
        void'(credit_times[class_index].pop_front());
      end
      last_departure[class_index] = cycle;

      if (kind_of(ring_out_flit) != FLIT_RESPONSE) begin
        check_request(ring_out_flit);
        if (transit_in.size() != 0) begin
          void'(transit_in.pop_front());
        end
        transit_left = cycle;
      end else begin
        if (send_class(destination_of(ring_out_flit), this_node, next_node) == NO_CLASS) begin
          error($sformatf("ring_out %s, which no node past node %0d (next node %0d) can hold",
                          describe(ring_out_flit), this_node, next_node));
        end
        arrival = check_forward(ring_out_flit);
        if (arrival >= 0) begin
          if (forward_in[arrival].size() != 0) begin
            void'(forward_in[arrival].pop_front());
          end
          forward_left[arrival]       = cycle;
          locals_passing[class_index] = 0;
        end else begin
          count_passing(class_index, ring_out_flit);
          check_response(ring_out_flit);
          response_left_cycle = cycle;
          response_left_line  = line_address_of(ring_out_flit);
          if (local_watch && class_index == local_watch_class) begin
            local_watch_from = (cycle - CREDIT_TO_FLIT > local_watch_start) ? cycle - CREDIT_TO_FLIT
                                                                           : local_watch_start;
            while (local_watch_credits.size() != 0 && local_watch_credits[0] <= local_watch_from) begin
              void'(local_watch_credits.pop_front());
            end
            local_watch_late = 1'b0;
          end
        end
      end
    end

    // A paced class frees one entry every east_period cycles. A refilled
    // class frees one only once the block holds none of its credits.
    for (int c = 0; c < RING_CLASSES; c++) begin
      if (east_owed[c] > 0) begin
        credit[c] = 1'b1;
        east_owed[c]--;
        east_held[c]++;
      end else if (east_paced[c] && east_stored[c] > 0 && (cycle - east_phase[c]) % east_period[c] == 0) begin
        credit[c] = 1'b1;
        east_stored[c]--;
        east_held[c]++;
      end else if (east_refill[c] && east_stored[c] > 0 && east_held[c] == 0) begin
        credit[c] = 1'b1;
        east_stored[c]--;
        east_held[c]++;
      end
      if (credit[c]) begin
        east_credit_cycle[c] = cycle;
        credit_times[c].push_back(cycle);
        if (local_watch && c == local_watch_class && cycle > local_watch_from) begin
          local_watch_credits.push_back(cycle);
        end
      end
    end
    ring_out_credit <= credit;

    // heads that may leave
    for (int c = CLASS_RESPONSE; c < RING_CLASSES; c++) begin
      if (forward_in[c].size() != 0) begin
        check_credit_use(leaving_class(c), ready_cycle(forward_in[c][0], forward_left[c]),
                         "forwarded response");
      end
    end
    if (transit_in.size() != 0 && pass_expect.size() != 0) begin
      check_credit_use(class_of(pass_expect[0], next_node), ready_cycle(transit_in[0], transit_left),
                       "transit request");
    end

    // local responses against their bound
    if (local_watch && !local_watch_late && response_expect.size() != 0
        && local_watch_credits.size() >= 2
        && local_watch_credits[1] <= cycle - CREDIT_TO_FLIT - MERGE_SOURCES) begin
      local_watch_late = 1'b1;
      error({$sformatf("%0d local responses wait, and none left by the second class %0d credit ",
                       response_expect.size(), local_watch_class),
             $sformatf("returned after cycle %0d (credits in cycles %0d and %0d)", local_watch_from,
                       local_watch_credits[0], local_watch_credits[1])});
    end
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

  task automatic cfg_write(input logic [7:0] address, input logic [15:0] data);
    cfg_stream.push_back({1'b1, CFG_OP_WRITE, 3'd0, 3'd0, address});
    cfg_stream.push_back({1'b1, data});
    cfg_stream.push_back({1'b0, 16'h0000});
  endtask

  task automatic cfg_wait();
    while (cfg_stream.size() != 0) begin
      @(negedge cfg_clk);
    end
    repeat (4) @(negedge cfg_clk);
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

  task automatic read_clear_for(input address_t line, input int expected, input logic [2:0] node);
    line_t lanes;
    lanes      = random_lanes();
    lanes[2:0] = node;
    west_queue.push_back(make_flit(FLIT_READ_CLEAR, THIS_NODE, 8'($urandom), line, lanes));
    response_expect.push_back(make_flit(FLIT_RESPONSE, node, 8'hff, line, lane_zero(expected)));
  endtask

  task automatic read_clear(input address_t line, input int expected);
    read_clear_for(line, expected, REQUESTER);
  endtask

  task automatic forward_response(input logic [2:0] destination);
    flit_t flit;
    flit = make_flit(FLIT_RESPONSE, destination, 8'hff, address_t'($urandom), random_lanes());
    west_queue.push_back(flit);
    if (dropped_here(flit)) begin
      dropped_sent++;
    end else begin
      forward_expect.push_back(flit);
    end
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

  // ---------------------------------------------------------------------------
  // Traffic checked against the reference model
  // ---------------------------------------------------------------------------

  task automatic add_line(input address_t line);
    logic [7:0] mask;
    line_t      lanes;
    mask  = 8'($urandom) | 8'h01;
    lanes = random_lanes();
    model.accumulate(int'(line), mask, lanes);
    west_queue.push_back(make_flit(FLIT_ACCUMULATE, this_node, mask, line, lanes));
  endtask

  task automatic clear_line(input address_t line);
    line_t lanes;
    line_t result;
    bit    known;
    model.read_clear(int'(line), result, known);
    lanes      = random_lanes();
    lanes[2:0] = requester;
    west_queue.push_back(make_flit(FLIT_READ_CLEAR, this_node, 8'($urandom), line, lanes));
    response_expect.push_back(make_flit(FLIT_RESPONSE, requester, 8'hff, line, result));
  endtask

  task automatic pass_request(input logic [2:0] destination);
    flit_t flit;
    flit = make_flit($urandom_range(1, 0) ? FLIT_READ_CLEAR : FLIT_ACCUMULATE, destination,
                     8'($urandom), address_t'($urandom), random_lanes());
    west_queue.push_back(flit);
    pass_expect.push_back(flit);
  endtask

  // Unlike wait_responses, a miss is reported and the run goes on.
  task automatic wait_answers(input int limit);
    int waited;
    waited = 0;
    while (west_queue.size() != 0 || response_expect.size() != 0 || forward_expect.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error({$sformatf("%0d flits not sent, %0d responses ", west_queue.size(),
                         response_expect.size()),
               $sformatf("and %0d forwarded responses left after %0d cycles",
                         forward_expect.size(), limit)});
        return;
      end
    end
  endtask

  function automatic bit west_full();
    for (int c = 0; c < RING_CLASSES; c++) begin
      if (west_credits[c] != RING_FIFO_DEPTH) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  // The downstream credits are returned only once the ring stop grants its
  // own, because a pulse that reaches it in reset is lost.
  task automatic bring_up(input int response_credits, input int wrap_credits = RING_FIFO_DEPTH);
    logic [15:0] status;
    int          attempts;

    wait_cycles(16);
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;

    attempts = 0;
    while (!west_full()) begin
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
    east_owed[CLASS_WRAP]     = wrap_credits;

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

  // both resets, with the neighbours cleared as rst_n would clear them
  task automatic power_cycle();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(4);
    west_queue.delete();
    clear_sent.delete();
    forward_expect.delete();
    pass_expect.delete();
    response_expect.delete();
    local_watch  = 1'b0;
    dropped_sent = 0;
    clear_merge_state();
    for (int c = 0; c < RING_CLASSES; c++) begin
      east_held[c]   = 0;
      east_owed[c]   = 0;
      east_stored[c] = 0;
    end
    this_node = THIS_NODE;
    next_node = NEXT_NODE;
    requester = REQUESTER;
    model     = new();
  endtask

  // credits back to full once the ring is idle
  task automatic check_idle();
    wait_cycles(20);
    for (int c = 0; c < RING_CLASSES; c++) begin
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

  // Every response, forwarded or made here, leaves on one credit of its
  // class. A requester at this stop gets its response round the ring in the
  // wrapping class, since it lies behind the dateline.
  task automatic run_response_one_credit();
    east_drain[CLASS_RESPONSE] = 1'b0;
    east_drain[CLASS_WRAP]     = 1'b0;
    bring_up(1, 1);

    accumulate(LINE_A, 1);
    accumulate(LINE_B, 1);
    accumulate(LINE_C, 1);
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

    // no credit, no response
    wait_cycles(400);
    if (responses_seen != 0) begin
      error($sformatf("%0d local responses left with no response credit downstream", responses_seen));
    end
    if (response_expect.size() != 2) begin
      error("read-and-clear responses lost");
    end

    // one credit, one response
    east_owed[CLASS_RESPONSE] = 1;
    wait_cycles(40);
    if (responses_seen != 1) begin
      error($sformatf("%0d local responses left on one returned response credit, expected 1",
                      responses_seen));
    end

    east_owed[CLASS_RESPONSE] = 2;
    wait_responses(200);
    wait_cycles(4);
    if (east_held[CLASS_RESPONSE] != 1) begin
      error($sformatf("%0d response credits left downstream, expected 1",
                      east_held[CLASS_RESPONSE]));
    end

    // requester at this stop, on the one wrapping credit
    read_clear_for(LINE_C, 1, this_node);
    wait_responses(200);
    wait_cycles(4);
    if (east_received[CLASS_WRAP] != 1 || east_held[CLASS_WRAP] != 0) begin
      error($sformatf("%0d flits left in class %0d and %0d of its credits are left, expected 1 and 0",
                      east_received[CLASS_WRAP], CLASS_WRAP, east_held[CLASS_WRAP]));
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

  // ---------------------------------------------------------------------------
  // response_starvation
  // ---------------------------------------------------------------------------

  localparam int RESPONSE_BOUND = 400;

  // Every local response must leave within RESPONSE_BOUND cycles of its
  // read-and-clear while forwarded responses take every credit they can.
  task automatic wait_local_responses(input int total);
    address_t line;
    while (response_expect.size() != 0) begin
      @(negedge clk);
      foreach (response_expect[i]) begin
        line = line_address_of(response_expect[i]);
        if (clear_sent.exists(line) && cycle - clear_sent[line] > RESPONSE_BOUND) begin
          error({$sformatf("%0d of %0d local responses left on ring_out, ",
                           total - response_expect.size(), total),
                 $sformatf("line %05h still waits %0d cycles after its read-and-clear reached ring_in",
                           line, cycle - clear_sent[line])});
          return;
        end
      end
    end
  endtask

  task automatic run_response_starvation();
    address_t lines [$];
    int       forwarded_before;

    bring_up(RING_FIFO_DEPTH);

    // two resident lines in each bank
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 1; set <= 2; set++) begin
        lines.push_back(line_of(2'(bank), SET_W'(set), TAG_W'(7)));
      end
    end
    foreach (lines[i]) begin
      add_line(lines[i]);
    end
    settle();

    // the downstream response buffer frees an entry every other cycle
    east_paced[CLASS_RESPONSE] = 1'b1;
    forward_stream             = 1'b1;
    forwarded_before           = forwarded_seen;
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    sent_all();
    check_back_to_back(lines.size(), "eight read-and-clears");
    wait_local_responses(lines.size());
    $display("%0d forwarded responses left while the local responses waited",
             forwarded_seen - forwarded_before);

    // one accumulate to each bank while the stream goes on
    for (int bank = 0; bank < BANKS; bank++) begin
      add_line(lines[2 * bank]);
    end
    sent_all();
    wait_cycles(200);
    forward_stream = 1'b0;
    wait_responses(2000);

    for (int bank = 0; bank < BANKS; bank++) begin
      clear_line(lines[2 * bank]);
    end
    wait_responses(2000);
  endtask

  // ---------------------------------------------------------------------------
  // response_slow_downstream
  // ---------------------------------------------------------------------------

  localparam int LATE_START       = 2000;
  localparam int LATE_LIMIT       = 5000;
  localparam int LATE_ACCUMULATES = 50;

  // downstream pace of the response class in response_any_pace, in cycles
  localparam int PACES [2] = '{259, 441};

  // Each local response must leave within gap cycles of the one before, and
  // the first within gap cycles of its own read-and-clear on ring_in.
  task automatic wait_spaced_responses(input int total, input int gap, input string phase);
    int     seen_before;
    int     forwarded_before;
    int     left;
    longint deadline;
    longint waited;

    seen_before      = responses_seen;
    forwarded_before = forwarded_seen;
    deadline         = 0;
    foreach (response_expect[i]) begin
      if (clear_sent[line_address_of(response_expect[i])] + gap > deadline) begin
        deadline = clear_sent[line_address_of(response_expect[i])] + gap;
      end
    end

    left = 0;
    while (left < total) begin
      @(negedge clk);
      if (responses_seen - seen_before > left) begin
        left = responses_seen - seen_before;
        if (left == 1) begin
          waited = response_left_cycle - clear_sent[response_left_line];
          if (waited > gap) begin
            error({$sformatf("%s: the first local response (line %05h) left %0d cycles ", phase,
                             response_left_line, waited),
                   $sformatf("after its read-and-clear reached ring_in, over %0d", gap)});
          end
        end
        deadline = response_left_cycle + gap;
      end else if (cycle > deadline) begin
        error({$sformatf("%s: %0d of %0d local responses left on ring_out, ", phase, left, total),
               $sformatf("and the check gave up at cycle %0d with none in the last %0d cycles, ",
                         cycle, gap),
               $sformatf("while %0d forwarded responses left", forwarded_seen - forwarded_before)});
        return;
      end
    end

    // a stream that stalled would leave nothing to pass the local responses
    if (forwarded_seen == forwarded_before) begin
      error($sformatf("%s: no forwarded response left while the local responses were sent", phase));
    end
  endtask

  // Both resets, sixteen cached lines, four in each bank, and from cycle 0 a
  // downstream that frees one entry of the responses' class every period
  // cycles, a forwarded stream in every cycle with a credit of its class,
  // and eight read-and-clears. The stop is node_id with next_id downstream.
  // late_after cycles later, a read-and-clear and 50 accumulates for each
  // bank follow. Each phase takes lines of its own, so that no value from
  // the phase before can come back from DRAM.
  task automatic paced_downstream(input int period, input int tag, input logic [2:0] node_id,
                                  input logic [2:0] next_id, input logic [2:0] requester_id,
                                  input longint late_after, input int taken_limit,
                                  input int answer_limit, input string phase);
    address_t lines [BANKS][4];
    int       paced;
    int       gap;
    longint   start;
    longint   late_start;
    longint   taken_cycle;
    int       taken_before;
    int       seen_before;
    int       late_requests;
    int       late_responses;
    int       taken;

    power_cycle();
    shown          = 0;
    forward_stream = 1'b0;
    bring_up(RING_FIFO_DEPTH);
    if (node_id != this_node || next_id != next_node) begin
      cfg_write(REG_NODE_ID, 16'(node_id));
      cfg_write(REG_NEXT_NODE_ID, 16'(next_id));
      cfg_wait();
      wait_cycles(COPY_WAIT);
      this_node = node_id;
      next_node = next_id;
    end
    requester = requester_id;
    paced     = send_class(requester, this_node, next_node);

    // A local response waits for at most one forwarded grant and then takes
    // the next credit, so it leaves within two periods and the pin-to-pin
    // latency of the one before. The first also waits for its bank, which
    // answers a hit in under 40 cycles.
    gap = 2 * period + 40;
    east_paced[paced]  = 1'b0;
    east_period[paced] = period;

    // four lines in each bank, cached by a first read-and-clear
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 4; set++) begin
        lines[bank][set] = line_of(2'(bank), SET_W'(set + 1), TAG_W'(tag));
        clear_line(lines[bank][set]);
      end
    end
    wait_responses(3000);

    // cycle 0: paced downstream, forwarded stream and eight read-and-clears
    start              = cycle;
    east_phase[paced]  = start;
    east_paced[paced]  = 1'b1;
    forward_stream     = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_line(lines[bank][0]);
      clear_line(lines[bank][1]);
    end
    watch_locals(paced, start + 60);
    sent_all();
    check_back_to_back(2 * BANKS, "eight read-and-clears");
    wait_spaced_responses(2 * BANKS, gap, phase);

    // a read-and-clear and 50 accumulates for each bank
    while (cycle < start + late_after) begin
      @(negedge clk);
    end
    taken_before = west_returned[CLASS_LOCAL];
    seen_before  = responses_seen;
    late_start   = cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_line(lines[bank][2]);
    end
    for (int index = 0; index < BANKS * LATE_ACCUMULATES; index++) begin
      add_line(lines[index % BANKS][(index / BANKS) % 4]);
    end
    late_requests  = west_queue.size();
    late_responses = response_expect.size();
    watch_locals(paced, late_start + 60);

    // Every one of them returns its local credit once the block takes it.
    taken       = 0;
    taken_cycle = 0;
    while (taken < late_requests || response_expect.size() != 0) begin
      @(negedge clk);
      taken = west_returned[CLASS_LOCAL] - taken_before;
      if (taken == late_requests && taken_cycle == 0) begin
        taken_cycle = cycle;
      end
      if (cycle - late_start > answer_limit || (taken_cycle == 0 && cycle - late_start > taken_limit)) begin
        error({$sformatf("%s: %0d cycles after the late requests began, the block had taken ",
                         phase, cycle - late_start),
               $sformatf("%0d of %0d (%0d read-and-clears and %0d accumulates, limit %0d cycles) ",
                         taken, late_requests, BANKS, BANKS * LATE_ACCUMULATES, taken_limit),
               $sformatf("and %0d of %0d responses had left", responses_seen - seen_before,
                         late_responses)});
        break;
      end
    end
    if (taken_cycle != 0) begin
      $display("%s: %0d late requests taken in %0d cycles, their responses out in %0d", phase,
               late_requests, taken_cycle - late_start, cycle - late_start);
    end
    local_watch = 1'b0;

    // stream off, downstream drained, then every line read back
    forward_stream = 1'b0;
    wait_answers(3000);
    east_paced[paced]   = 1'b0;
    east_owed[paced]   += east_stored[paced];
    east_stored[paced]  = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < 4; set++) begin
        clear_line(lines[bank][set]);
      end
    end
    wait_answers(3000);
  endtask

  task automatic run_response_slow_downstream();
    watchdog_cycles = 40000;
    stream_nodes.delete();
    paced_downstream(18, 30, THIS_NODE, NEXT_NODE, REQUESTER, LATE_START, LATE_LIMIT, LATE_LIMIT,
                     "P = 18");
    paced_downstream(29, 31, THIS_NODE, NEXT_NODE, REQUESTER, LATE_START, LATE_LIMIT, LATE_LIMIT,
                     "P = 29");
  endtask

  // ---------------------------------------------------------------------------
  // response_any_pace
  // ---------------------------------------------------------------------------

  // The late requests go round the banks, so each bank gets one every fourth
  // cycle against its rate of one a two-cycle slot, its response entry is
  // free and its lines are cached. The local buffer therefore never waits,
  // and the 204 requests are taken at the ring rate of one a cycle, which
  // the upstream keeps up on its six local credits over a three-cycle credit
  // loop. Eight cycles cover the west register and the credit's way back.
  localparam int LATE_PERIODS     = 100;
  localparam int LATE_TAKEN_LIMIT = BANKS * (LATE_ACCUMULATES + 1) + 8;

  task automatic run_response_any_pace();
    watchdog_cycles = 120000;
    stream_nodes.delete();
    foreach (PACES[index]) begin
      paced_downstream(PACES[index], 32 + index, THIS_NODE, NEXT_NODE, REQUESTER,
                       LATE_PERIODS * PACES[index], LATE_TAKEN_LIMIT, 10 * PACES[index],
                       $sformatf("P = %0d", PACES[index]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // response_dateline
  // ---------------------------------------------------------------------------

  // Node 5 sends to node 1, so its output link is the dateline. Forwarded
  // responses for nodes 1 to 4 arrive in the wrapping class and leave in the
  // response class, in which the local responses for node 3 leave too.
  // Responses for nodes 0, 6 and 7 have no node to go to and are dropped
  // where they arrive, and so is one for node 5. Transit requests in the
  // stream move the output's pointer between the response grants.
  localparam logic [2:0] DATELINE_NODE = 3'd5;
  localparam logic [2:0] DATELINE_NEXT = 3'd1;

  // DROP_COUNT once the status snapshot has crossed
  task automatic poll_drops(input int expected, input string when);
    logic [15:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      cfg_read(REG_DROP_COUNT, value);
      if (value === 16'(expected)) begin
        return;
      end
      wait_cycles(300);
    end
    error($sformatf("DROP_COUNT reads %0d %s, expected %0d", value, when, expected));
  endtask

  task automatic run_response_dateline();
    address_t line;
    line_t    lanes;
    line_t    result;
    bit       known;

    watchdog_cycles = 60000;
    stream_nodes   = '{3'd1, 3'd2, 3'd4, 3'd1, 3'd2, 3'd4, 3'd0, 3'd5, 3'd7};
    stream_transit = 8;
    paced_downstream(PACES[0], 34, DATELINE_NODE, DATELINE_NEXT, REQUESTER,
                     LATE_PERIODS * PACES[0], LATE_TAKEN_LIMIT, 10 * PACES[0],
                     $sformatf("dateline, P = %0d", PACES[0]));
    stream_transit = 0;
    if (east_received[CLASS_WRAP] != 0) begin
      error($sformatf("%0d flits left the dateline in class %0d", east_received[CLASS_WRAP],
                      CLASS_WRAP));
    end
    $display("%0d forwarded responses dropped on arrival", dropped_sent);

    // A response for node 7 is dropped at the head of the local responses
    // and frees its bank's entry for the next read-and-clear.
    line = line_of(2'd0, SET_W'(1), TAG_W'(34));
    add_line(line);
    model.read_clear(int'(line), result, known);
    lanes      = random_lanes();
    lanes[2:0] = 3'd7;
    west_queue.push_back(make_flit(FLIT_READ_CLEAR, this_node, 8'($urandom), line, lanes));
    dropped_sent++;
    add_line(line);
    clear_line(line);
    wait_answers(3000);
    poll_drops(dropped_sent, "at the dateline");
  endtask

  // ---------------------------------------------------------------------------
  // response_classes_apart
  // ---------------------------------------------------------------------------

  // Node 3 forwards responses for nodes 0 to 2 in the wrapping class and
  // sends its own for node 6 in the response class. Neither class may hold
  // the other. With the wrapping class held downstream, the local responses
  // must leave as fast as they do alone, within a cycle of the banks' slot
  // phase. With the response class held, the forwarded stream must keep one
  // flit a cycle apart from the upstream's credit loop. With forwarded
  // responses in both classes and the response class paced, a wrapping grant
  // between two local responses must not let the second pass a forwarded
  // response that waits in the response class.
  localparam int APART_SLACK    = 2;
  localparam int APART_WINDOW   = 600;
  localparam int APART_FORWARDS = APART_WINDOW * 9 / 10;
  localparam int APART_PERIOD   = 16;

  task automatic eight_answers(input address_t lines [$], input int limit, output longint took);
    longint start;
    start = cycle;
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    while (response_expect.size() != 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    took = response_left_cycle - start;
    if (response_expect.size() != 0) begin
      error($sformatf("%0d of %0d local responses had not left %0d cycles after their read-and-clears",
                      response_expect.size(), lines.size(), limit));
    end
  endtask

  task automatic run_response_classes_apart();
    address_t lines [$];
    longint   alone;
    longint   held;
    longint   start;
    int       forwarded_before;
    int       seen_before;

    watchdog_cycles = 30000;
    bring_up(RING_FIFO_DEPTH);
    cfg_write(REG_NODE_ID, 16'd3);
    cfg_write(REG_NEXT_NODE_ID, 16'd4);
    cfg_wait();
    wait_cycles(COPY_WAIT);
    this_node    = 3'd3;
    next_node    = 3'd4;
    requester    = 3'd6;
    stream_nodes = '{3'd0, 3'd1, 3'd2};

    // two lines in each bank, cached, then eight answers alone
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 1; set <= 2; set++) begin
        lines.push_back(line_of(2'(bank), SET_W'(set), TAG_W'(13)));
      end
    end
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    wait_responses(3000);
    eight_answers(lines, 1000, alone);

    // wrapping class held: six forwarded responses leave, six wait
    east_drain[CLASS_WRAP] = 1'b0;
    forwarded_before       = forwarded_seen;
    forward_stream         = 1'b1;
    wait_cycles(100);
    if (forwarded_seen - forwarded_before != RING_FIFO_DEPTH) begin
      error($sformatf("%0d forwarded responses left on %0d credits of class %0d",
                      forwarded_seen - forwarded_before, RING_FIFO_DEPTH, CLASS_WRAP));
    end
    eight_answers(lines, 1000, held);
    $display("eight local responses out in %0d cycles alone, %0d behind held forwarded responses",
             alone, held);
    if (held > alone + APART_SLACK) begin
      error($sformatf("local responses took %0d cycles behind forwarded responses held in class %0d, %0d alone",
                      held, CLASS_WRAP, alone));
    end

    // response class held: two local responses wait, the stream flows
    east_drain[CLASS_RESPONSE] = 1'b0;
    east_drain[CLASS_WRAP]     = 1'b1;
    east_owed[CLASS_WRAP]      = RING_FIFO_DEPTH - east_held[CLASS_WRAP];
    wait_cycles(50);
    forwarded_before = forwarded_seen;
    seen_before      = responses_seen;
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    wait_cycles(APART_WINDOW);
    $display("%0d forwarded responses in %0d cycles while local responses waited",
             forwarded_seen - forwarded_before, APART_WINDOW);
    if (responses_seen - seen_before != RING_FIFO_DEPTH) begin
      error($sformatf("%0d local responses left on %0d credits of class %0d",
                      responses_seen - seen_before, RING_FIFO_DEPTH, CLASS_RESPONSE));
    end
    if (forwarded_seen - forwarded_before < APART_FORWARDS) begin
      error($sformatf("%0d forwarded responses in %0d cycles while local responses waited in class %0d, expected %0d",
                      forwarded_seen - forwarded_before, APART_WINDOW, CLASS_RESPONSE, APART_FORWARDS));
    end

    // both free
    forward_stream             = 1'b0;
    east_drain[CLASS_RESPONSE] = 1'b1;
    east_owed[CLASS_RESPONSE]  = RING_FIFO_DEPTH - east_held[CLASS_RESPONSE];
    wait_responses(2000);

    // forwarded responses of both classes, the response class paced
    stream_nodes                = '{3'd0, 3'd1, 3'd2, 3'd4, 3'd5, 3'd7};
    start                       = cycle;
    east_period[CLASS_RESPONSE] = APART_PERIOD;
    east_phase[CLASS_RESPONSE]  = start;
    east_paced[CLASS_RESPONSE]  = 1'b1;
    forward_stream              = 1'b1;
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    watch_locals(CLASS_RESPONSE, start + 60);
    sent_all();
    wait_spaced_responses(lines.size(), 2 * APART_PERIOD + 40, "both classes forwarded");
    local_watch                  = 1'b0;
    forward_stream               = 1'b0;
    east_paced[CLASS_RESPONSE]   = 1'b0;
    east_owed[CLASS_RESPONSE]   += east_stored[CLASS_RESPONSE];
    east_stored[CLASS_RESPONSE]  = 0;
    wait_responses(2000);

    // every line read back
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    wait_responses(2000);
  endtask

  // ---------------------------------------------------------------------------
  // response_head_held
  // ---------------------------------------------------------------------------

  // Node 3 sends B's response for node 1 in the wrapping class and Y's for
  // node 6 in the response class. A's response leaves the bank pointer past
  // bank 0, so B is picked from there, and Y's bank fills nearer the pointer
  // while B waits. The pick must stay on B, so that B leaves by the second
  // wrapping credit while the response class stays held.
  //
  // The lines take the reference model's values instead of 1. The twelve
  // forwarded responses that spend the held credits are queued at once, and
  // the bench then checks that the block holds no credit of either class.
  // No wrapping credit returns between B reaching the head and the first
  // paced credit, so the bound counts from that credit.
  localparam int HEAD_SPACING = 60;
  localparam int HEAD_PERIOD  = 10;
  localparam int HEAD_CREDITS = 20;

  task automatic run_response_head_held();
    address_t line_a;
    address_t line_b;
    address_t line_y;
    longint   start;
    int       seen_before;
    int       forwarded_before;

    bring_up(RING_FIFO_DEPTH);
    cfg_write(REG_NODE_ID, 16'd3);
    cfg_write(REG_NEXT_NODE_ID, 16'd4);
    cfg_wait();
    wait_cycles(COPY_WAIT);
    this_node = 3'd3;
    next_node = 3'd4;

    // A and B in bank 0, Y in bank 1
    line_a = line_of(2'd0, SET_W'(1), TAG_W'(14));
    line_b = line_of(2'd0, SET_W'(2), TAG_W'(14));
    line_y = line_of(2'd1, SET_W'(1), TAG_W'(14));
    add_line(line_a);
    add_line(line_b);
    add_line(line_y);
    settle();

    // pointer moves to bank 1
    requester = 3'd6;
    clear_line(line_a);
    wait_responses(1000);

    // both response classes held and spent
    east_drain[CLASS_RESPONSE] = 1'b0;
    east_drain[CLASS_WRAP]     = 1'b0;
    repeat (RING_FIFO_DEPTH) begin
      forward_response(3'd5);
      forward_response(3'd1);
    end
    wait_responses(200);
    wait_cycles(4);
    if (east_held[CLASS_RESPONSE] != 0 || east_held[CLASS_WRAP] != 0) begin
      error($sformatf("the block holds %0d credits of class %0d and %0d of class %0d, expected none",
                      east_held[CLASS_RESPONSE], CLASS_RESPONSE, east_held[CLASS_WRAP], CLASS_WRAP));
    end

    // B for node 1, then Y for node 6
    requester = 3'd1;
    clear_line(line_b);
    sent_all();
    wait_cycles(HEAD_SPACING);
    requester = 3'd6;
    clear_line(line_y);
    sent_all();
    wait_cycles(HEAD_SPACING);

    // paced wrapping credits, forwarded responses for node 1
    start                   = cycle;
    seen_before             = responses_seen;
    forwarded_before        = forwarded_seen;
    stream_nodes            = '{3'd1};
    east_stored[CLASS_WRAP] = RING_FIFO_DEPTH;
    east_period[CLASS_WRAP] = HEAD_PERIOD;
    east_phase[CLASS_WRAP]  = start;
    east_paced[CLASS_WRAP]  = 1'b1;
    forward_stream          = 1'b1;
    watch_locals(CLASS_WRAP, start - 1);
    while (responses_seen == seen_before && cycle - start < HEAD_CREDITS * HEAD_PERIOD) begin
      @(negedge clk);
    end
    local_watch = 1'b0;
    if (responses_seen == seen_before) begin
      error({$sformatf("the response for line %05h (node 1) had not left on ring_out after ", line_b),
             $sformatf("%0d class %0d credits, while %0d forwarded responses left", HEAD_CREDITS,
                       CLASS_WRAP, forwarded_seen - forwarded_before)});
    end else if (response_left_line != line_b) begin
      error($sformatf("the response for line %05h left first, with class %0d still held",
                      response_left_line, CLASS_RESPONSE));
    end else begin
      $display("response for line %05h out %0d cycles after the first class %0d credit",
               line_b, response_left_cycle - start, CLASS_WRAP);
    end

    // downstream frees both classes
    forward_stream              = 1'b0;
    east_paced[CLASS_WRAP]      = 1'b0;
    east_drain[CLASS_WRAP]      = 1'b1;
    east_owed[CLASS_WRAP]      += east_stored[CLASS_WRAP];
    east_stored[CLASS_WRAP]     = 0;
    east_drain[CLASS_RESPONSE]  = 1'b1;
    east_owed[CLASS_RESPONSE]   = RING_FIFO_DEPTH - east_held[CLASS_RESPONSE];
    wait_responses(2000);
  endtask

  // ---------------------------------------------------------------------------
  // forward_after_hold
  // ---------------------------------------------------------------------------

  // A forwarded response can leave on ring_out four cycles after it reached
  // ring_in or after a credit returned, and the round robin takes at most
  // three others first. One cycle of margin makes eight.
  localparam int TRANSIT_STREAM = 2000;
  localparam int FORWARD_BOUND  = 8;

  function automatic logic [2:0] transit_node();
    logic [2:0] node;
    do begin
      node = 3'($urandom);
    end while (node == this_node || node == next_node);
    return node;
  endfunction

  task automatic send_forwarded(input int count);
    flit_t      flit;
    logic [2:0] destination;
    repeat (count) begin
      void'(stream_destination(1'b0, destination));
      flit = stream_flit(destination);
      west_queue.push_back(flit);
      forward_expect.push_back(flit);
    end
  endtask

  task automatic run_forward_after_hold();
    address_t lines [$];
    int       first_sent;
    int       seen_before;
    int       left;
    int       passed_before;
    longint   waiting_since;

    watchdog_cycles = 40000;
    bring_up(RING_FIFO_DEPTH);

    // two lines in each bank, cached by a first read-and-clear
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 1; set <= 2; set++) begin
        lines.push_back(line_of(2'(bank), SET_W'(set), TAG_W'(9)));
      end
    end
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    wait_responses(3000);
    wait_cycles(4);

    // The downstream keeps five response entries filled and frees one only
    // when the block holds no response credit.
    east_drain[CLASS_RESPONSE]  = 1'b0;
    east_refill[CLASS_RESPONSE] = 1'b1;
    send_forwarded(5);
    wait_responses(200);
    wait_cycles(4);
    if (east_held[CLASS_RESPONSE] != 1) begin
      error($sformatf("after five forwarded responses the block holds %0d response credits, %s",
                      east_held[CLASS_RESPONSE], "expected 1"));
    end

    // a local response leaves on the one credit
    clear_line(lines[0]);
    sent_all();
    wait_cycles(60);
    if (response_expect.size() != 0) begin
      error("local response held with one response credit downstream");
    end

    // A local response that contends with three forwarded responses, then a
    // transit request every cycle. The forwarded responses follow the
    // read-and-clear by about the bank's answer time.
    clear_line(lines[1]);
    sent_all();
    wait_cycles(12);
    first_sent  = west_sent.size();
    seen_before = forwarded_seen;
    send_forwarded(3);
    sent_all();
    wait_cycles(3);
    passed_before = east_received[CLASS_TRANSIT];
    for (int index = 0; index < TRANSIT_STREAM; index++) begin
      pass_request(transit_node());
    end

    // The wait of a forwarded response starts once it has reached ring_in and
    // the downstream has returned a credit, whichever comes later.
    left = 0;
    while (left < 3) begin
      @(negedge clk);
      if (forwarded_seen - seen_before > left) begin
        left = forwarded_seen - seen_before;
        continue;
      end
      waiting_since = west_sent[first_sent + left];
      if (east_credit_cycle[CLASS_RESPONSE] > waiting_since) begin
        waiting_since = east_credit_cycle[CLASS_RESPONSE];
      end
      if (west_queue.size() == 0) begin
        error($sformatf("forwarded response %0d (%0d of 3) had not left on ring_out %s",
                        forward_expect[0][LANE_W-1:0], left + 1, "when the transit stream ended"));
        break;
      end
      if (cycle - waiting_since > FORWARD_BOUND) begin
        error({$sformatf("forwarded response %0d (%0d of 3) had not left on ring_out ",
                         forward_expect[0][LANE_W-1:0], left + 1),
               $sformatf("%0d cycles after it arrived or a response credit returned (cycle %0d), ",
                         FORWARD_BOUND, waiting_since),
               $sformatf("while %0d transit requests passed",
                         east_received[CLASS_TRANSIT] - passed_before)});
        break;
      end
    end

    // every transit request in order, and the forwarded responses
    sent_all();
    check_back_to_back(TRANSIT_STREAM, "the transit stream");
    for (int waited = 0; pass_expect.size() != 0 || forward_expect.size() != 0; waited++) begin
      if (waited > 1000) begin
        error({$sformatf("%0d transit requests and %0d forwarded responses had not left ",
                         pass_expect.size(), forward_expect.size()),
               $sformatf("on ring_out %0d cycles after the transit stream", waited)});
        break;
      end
      @(negedge clk);
    end

    // downstream frees its entries again
    east_refill[CLASS_RESPONSE]  = 1'b0;
    east_drain[CLASS_RESPONSE]   = 1'b1;
    east_owed[CLASS_RESPONSE]   += east_stored[CLASS_RESPONSE];
    east_stored[CLASS_RESPONSE]  = 0;
    wait_responses(500);
  endtask

  // ---------------------------------------------------------------------------
  // transit_behind_forwards
  // ---------------------------------------------------------------------------

  // The downstream frees every transit entry at once, so a transit request
  // waits only behind the five that the transit buffer can hold ahead of it,
  // and the round-robin grants each within two cycles while forwarded
  // responses contend. With the three-cycle pass-through it must leave within
  // 15 cycles. The downstream keeps its response entries for the first 20
  // cycles of the stream, so that forwarded responses queue in the block and
  // contend with transit in every cycle once they are freed.
  localparam int TRANSIT_BOUND   = 15;
  localparam int STREAM_CYCLES   = 2000;
  localparam int TRANSIT_SPACING = 4;
  localparam int RESPONSE_KEPT   = 20;

  bit     transit_watch   = 1'b0;
  bit     transit_late    = 1'b0;
  int     transit_count   = 0;
  longint transit_arrival [$];
  flit_t  transit_waiting [$];
  longint forward_arrival [$];
  int     transit_longest = 0;
  int     forward_longest = 0;

  // transit requests, numbered in lane 0
  task automatic send_transit();
    flit_t flit;
    line_t lanes;
    lanes             = random_lanes();
    lanes[LANE_W-1:0] = LANE_W'(transit_count);
    transit_count++;
    flit = make_flit($urandom_range(1, 0) ? FLIT_READ_CLEAR : FLIT_ACCUMULATE, transit_node(),
                     8'($urandom), address_t'($urandom), lanes);
    west_queue.push_back(flit);
    pass_expect.push_back(flit);
  endtask

  // Both ports are sampled at the same edge, so a flit that meets no
  // back-pressure counts three cycles from ring_in to ring_out.
  always @(posedge clk) begin
    int latency;

    if (transit_watch) begin
      if (ring_in_valid && class_of(ring_in_flit, this_node) == CLASS_TRANSIT) begin
        transit_arrival.push_back(cycle);
        transit_waiting.push_back(ring_in_flit);
      end
      if (ring_in_valid && kind_of(ring_in_flit) == FLIT_RESPONSE && !dropped_here(ring_in_flit)) begin
        forward_arrival.push_back(cycle);
      end

      if (ring_out_valid && kind_of(ring_out_flit) != FLIT_RESPONSE && transit_arrival.size() != 0) begin
        latency = int'(cycle - transit_arrival.pop_front());
        void'(transit_waiting.pop_front());
        if (latency > transit_longest) begin
          transit_longest = latency;
        end
      end
      if (ring_out_valid && kind_of(ring_out_flit) == FLIT_RESPONSE && forward_arrival.size() != 0) begin
        latency = int'(cycle - forward_arrival.pop_front());
        if (latency > forward_longest) begin
          forward_longest = latency;
        end
      end

      if (!transit_late && transit_arrival.size() != 0
          && cycle - transit_arrival[0] >= TRANSIT_BOUND) begin
        transit_late = 1'b1;
        error({$sformatf("transit request %0d (%s) reached ring_in at cycle %0d ",
                         transit_waiting[0][LANE_W-1:0], describe(transit_waiting[0]),
                         transit_arrival[0]),
               $sformatf("and had not left on ring_out %0d cycles later, ", TRANSIT_BOUND),
               $sformatf("while %0d forwarded responses left", forwarded_seen)});
      end
    end
  end

  task automatic run_transit_behind_forwards();
    int forwarded_before;
    int passed_before;

    bring_up(RING_FIFO_DEPTH);
    west_forwards    = 1'b1;
    transit_watch    = 1'b1;
    forwarded_before = forwarded_seen;
    passed_before    = east_received[CLASS_TRANSIT];

    // six transit requests on the upstream's six credits, the stream behind
    repeat (RING_FIFO_DEPTH) begin
      send_transit();
    end
    forward_stream = 1'b1;
    sent_all();
    check_back_to_back(RING_FIFO_DEPTH, "six transit requests");

    // a transit request every fourth cycle, forwarded responses in the others
    east_drain[CLASS_RESPONSE] = 1'b0;
    for (int index = 0; index < STREAM_CYCLES && !transit_late; index++) begin
      if (index == RESPONSE_KEPT) begin
        east_drain[CLASS_RESPONSE] = 1'b1;
        east_owed[CLASS_RESPONSE]  = RING_FIFO_DEPTH - east_held[CLASS_RESPONSE];
      end
      if (index % TRANSIT_SPACING == 0 && west_queue.size() == 0) begin
        send_transit();
      end
      @(negedge clk);
    end
    forward_stream = 1'b0;

    // nothing lost, and the stream not stalled
    for (int waited = 0; west_queue.size() != 0 || pass_expect.size() != 0
                         || forward_expect.size() != 0; waited++) begin
      if (waited > 200) begin
        error({$sformatf("%0d transit requests and %0d forwarded responses had not left ",
                         pass_expect.size(), forward_expect.size()),
               "on ring_out 200 cycles after the stream ended"});
        break;
      end
      @(negedge clk);
    end
    if (!transit_late && forwarded_seen - forwarded_before < STREAM_CYCLES / 2) begin
      error($sformatf("only %0d forwarded responses left in %0d cycles of the stream",
                      forwarded_seen - forwarded_before, STREAM_CYCLES));
    end
    $display("%0d transit requests and %0d forwarded responses passed, %s %0d and %0d cycles",
             east_received[CLASS_TRANSIT] - passed_before, forwarded_seen - forwarded_before,
             "the longest from ring_in to ring_out", transit_longest, forward_longest);
    transit_watch = 1'b0;
    west_forwards = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // configuration_reset_rewrite
  // ---------------------------------------------------------------------------

  localparam logic [2:0] RING_NODE     = 3'd3;
  localparam logic [2:0] RING_NEXT     = 3'd4;
  localparam logic [2:0] RING_FAR      = 3'd6;
  localparam logic [7:0] T_RCD_WRITTEN = 8'd200;

  bit traffic_on = 1'b0;

  function automatic logic [2:0] other_node();
    logic [2:0] node;
    do begin
      node = 3'($urandom);
    end while (node == RING_NODE || node == RING_NEXT);
    return node;
  endfunction

  // Accumulates for this node, and requests for the next and for other nodes,
  // as fast as the credits allow.
  task automatic ring_traffic(input address_t lines [$]);
    int choice;
    while (traffic_on) begin
      if (west_queue.size() < 2) begin
        choice = $urandom_range(9, 0);
        if (choice < 4) begin
          add_line(lines[$urandom % lines.size()]);
        end else if (choice < 7) begin
          pass_request(RING_NEXT);
        end else begin
          pass_request(other_node());
        end
      end
      @(negedge clk);
    end
  endtask

  // one cfg_clk period low
  task automatic pulse_cfg_rst_n();
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic drain_ring(input int limit, output bit clean);
    int waited;
    int waiting;
    waited = 0;
    clean  = 1'b1;
    while (west_queue.size() != 0 || pass_expect.size() != 0 || !west_full()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        waiting = 0;
        foreach (west_queue[i]) begin
          waiting += int'(destination_of(west_queue[i]) != this_node);
        end
        error({$sformatf("%0d cycles after traffic stopped, %0d requests for other nodes ",
                         limit, pass_expect.size()),
               $sformatf("have not left on ring_out (%0d of them still upstream), ", waiting),
               $sformatf("and the upstream holds %0d local and %0d transit credits of %0d",
                         west_credits[CLASS_LOCAL], west_credits[CLASS_TRANSIT],
                         RING_FIFO_DEPTH)});
        clean = 1'b0;
        return;
      end
    end
  endtask

  // With no credit returned downstream, the block must send exactly its
  // full count of each class and then hold the next flit of each.
  task automatic probe_credits();
    int  local_before;
    int  transit_before;
    int  local_sent;
    int  transit_sent;
    bit  clean;

    east_drain[CLASS_LOCAL]   = 1'b0;
    east_drain[CLASS_TRANSIT] = 1'b0;
    local_before              = east_received[CLASS_LOCAL];
    transit_before            = east_received[CLASS_TRANSIT];
    for (int i = 0; i <= RING_FIFO_DEPTH; i++) begin
      pass_request(RING_NEXT);
      pass_request(RING_FAR);
    end
    wait_cycles(200);

    local_sent   = east_received[CLASS_LOCAL] - local_before;
    transit_sent = east_received[CLASS_TRANSIT] - transit_before;
    if (local_sent != RING_FIFO_DEPTH || transit_sent != RING_FIFO_DEPTH) begin
      error({$sformatf("with no credit returned the block sent %0d flits in the local class ",
                       local_sent),
             $sformatf("and %0d in the transit class, expected %0d of each", transit_sent,
                       RING_FIFO_DEPTH)});
    end

    east_drain[CLASS_LOCAL]   = 1'b1;
    east_drain[CLASS_TRANSIT] = 1'b1;
    east_owed[CLASS_LOCAL]    += local_sent;
    east_owed[CLASS_TRANSIT]  += transit_sent;
    drain_ring(2000, clean);
  endtask

  // The ports see T_RCD only through misses. A read-and-clear that misses
  // activates its row and reads it at least T_RCD cycles later, so its
  // response can never leave sooner. Misses at the reset value take under
  // 100 cycles, and a refresh can only lengthen one.
  task automatic check_miss_time(input address_t line, input string when);
    longint waited;
    clear_line(line);
    for (int i = 0; i < 2000 && (west_queue.size() != 0 || response_expect.size() != 0); i++) begin
      @(negedge clk);
    end
    if (!clear_sent.exists(line) || response_expect.size() != 0) begin
      error($sformatf("read-and-clear miss of line %05h %s not answered", line, when));
      return;
    end
    waited = cycle - clear_sent[line];
    if (waited < T_RCD_WRITTEN) begin
      error($sformatf("read-and-clear miss of line %05h %s answered in %0d cycles, under T_RCD (%0d)",
                      line, when, waited, T_RCD_WRITTEN));
    end
  endtask

  task automatic rewrite_after_cfg_reset(input bit node_first);
    address_t lines [$];
    string    order;
    int       errors_before;
    bit       clean;

    order         = node_first ? "NODE_ID first" : "NEXT_NODE_ID first";
    errors_before = errors;
    shown         = 0;

    // power-up and configuration
    power_cycle();
    bring_up(RING_FIFO_DEPTH);
    cfg_write(REG_NODE_ID, 16'(RING_NODE));
    cfg_write(REG_NEXT_NODE_ID, 16'(RING_NEXT));
    cfg_write(REG_T_RCD, 16'(T_RCD_WRITTEN));
    cfg_wait();
    wait_cycles(COPY_WAIT);
    this_node = RING_NODE;
    next_node = RING_NEXT;
    requester = RING_FAR;
    check_miss_time(line_of(2'd0, SET_W'(40), TAG_W'(node_first ? 21 : 22)), "before cfg_rst_n");

    // Each order takes lines of its own, so that no value from before rst_n
    // can come back from DRAM.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 8; set < 12; set++) begin
        lines.push_back(line_of(2'(bank), SET_W'(set), TAG_W'(node_first ? 11 : 12)));
      end
    end
    foreach (lines[i]) begin
      add_line(lines[i]);
    end
    settle();

    // cfg_rst_n alone in mid-traffic, then the rewrite
    traffic_on = 1'b1;
    fork
      ring_traffic(lines);
    join_none
    wait_cycles(200);
    pulse_cfg_rst_n();
    wait_cycles(300);
    if (node_first) begin
      cfg_write(REG_NODE_ID, 16'(RING_NODE));
      cfg_write(REG_NEXT_NODE_ID, 16'(RING_NEXT));
    end else begin
      cfg_write(REG_NEXT_NODE_ID, 16'(RING_NEXT));
      cfg_write(REG_NODE_ID, 16'(RING_NODE));
    end
    cfg_wait();
    wait_cycles(COPY_WAIT);
    traffic_on = 1'b0;

    // credits, transit flits and every accumulate
    drain_ring(2000, clean);
    if (clean) begin
      probe_credits();
    end else begin
      // requests stranded upstream would hold the read-back behind them
      for (int i = west_queue.size() - 1; i >= 0; i--) begin
        if (destination_of(west_queue[i]) != this_node) begin
          west_queue.delete(i);
        end
      end
    end
    foreach (lines[i]) begin
      clear_line(lines[i]);
    end
    wait_answers(3000);

    // misses spaced so that one refresh cannot lengthen them all
    for (int bank = 0; bank < 3; bank++) begin
      check_miss_time(line_of(2'(bank + 1), SET_W'(40), TAG_W'(node_first ? 21 : 22)),
                      "after the rewrite");
      wait_cycles(600);
    end
    $display("rewrite with %s: %0d errors", order, errors - errors_before);
  endtask

  task automatic run_configuration_reset_rewrite();
    rewrite_after_cfg_reset(1'b1);
    rewrite_after_cfg_reset(1'b0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fill_before_eviction";
    end

    case (test_name)
      "fill_before_eviction":        run_fill_before_eviction();
      "token_reuse":                 run_token_reuse();
      "response_one_credit":         run_response_one_credit();
      "clear_forwards_value":        run_clear_forwards_value();
      "victim_forwarding":           run_victim_forwarding();
      "response_starvation":         run_response_starvation();
      "response_slow_downstream":    run_response_slow_downstream();
      "forward_after_hold":          run_forward_after_hold();
      "transit_behind_forwards":     run_transit_behind_forwards();
      "configuration_reset_rewrite": run_configuration_reset_rewrite();
      "response_any_pace":           run_response_any_pace();
      "response_dateline":           run_response_dateline();
      "response_classes_apart":      run_response_classes_apart();
      "response_head_held":          run_response_head_held();
      default:                       error($sformatf("unknown test %s", test_name));
    endcase
    check_idle();
    conclude();
  end

endmodule
