// -----------------------------------------------------------------------------
// fac_ring_stop.sv : class buffers, bank ejection and east merge
// -----------------------------------------------------------------------------

module fac_ring_stop
  import fac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_ready,

  // west edge
  input  logic                          west_valid,
  input  logic [FLIT_W-1:0]             west_flit,
  input  logic                          west_for_node,
  input  logic                          west_next_local,
  input  logic [1:0]                    west_bank,
  output logic [CLASSES-1:0]            credit_return,

  // east edge
  output logic                          stop_valid,
  output logic [FLIT_W-1:0]             stop_flit,
  input  logic [CLASSES-1:0]            downstream_credit,

  // bank links
  output logic [BANKS-1:0]              eject_valid,
  output logic [BANKS-1:0][BEAT_W-1:0]  eject_data,
  input  logic [BANKS-1:0]              eject_credit,
  input  logic [BANKS-1:0]              resp_valid,
  input  logic [BANKS-1:0][BEAT_W-1:0]  resp_data,
  output logic [BANKS-1:0]              resp_credit,

  // status events
  output logic                          accumulate_event,
  output logic                          read_clear_event,
  output logic                          drop_event
);

  localparam int SOURCE_TRANSIT  = 0;
  localparam int SOURCE_FORWARD  = 1;
  localparam int SOURCE_RESPONSE = 2;
  localparam int SOURCES         = 3;

  // A local response with the turn keeps its one response credit from
  // forwarded flits for RESPONSE_HOLD cycles, waiting for a second. Once a
  // hold has run out and a forwarded response has taken the credit, every
  // later hold of the same turn lasts up to RESPONSE_HOLD_LONG cycles.
  localparam int RESPONSE_HOLD      = 16;
  localparam int RESPONSE_HOLD_LONG = 255;
  localparam int HOLD_W             = $clog2(RESPONSE_HOLD_LONG + 1);

  // ---------------------------------------------------------------------------
  // Inbound class
  // ---------------------------------------------------------------------------

  logic [1:0]         west_type;
  logic               west_is_response;
  logic               west_is_reserved;
  logic               west_local;
  logic               west_transit;
  logic               west_forward;
  logic               west_drop_local;
  logic               west_drop_response;

  assign west_type          = west_flit[TYPE_HI:TYPE_LO];
  assign west_is_response   = west_type == FLIT_RESPONSE;
  assign west_is_reserved   = west_type == FLIT_RESERVED;
  assign west_local         = west_valid && west_for_node && !west_is_response && !west_is_reserved;
  assign west_transit       = west_valid && !west_for_node && !west_is_response;
  assign west_forward       = west_valid && !west_for_node && west_is_response;
  assign west_drop_local    = west_valid && west_for_node && west_is_reserved;
  assign west_drop_response = west_valid && west_for_node && west_is_response;

  // ---------------------------------------------------------------------------
  // Local buffer and bank ejection
  // ---------------------------------------------------------------------------

  logic               local_nonempty;
  logic [2:0]         local_head_side;
  logic               local_head_valid;
  logic [1:0]         local_head_bank;
  logic               local_head_read_clear;
  logic               local_take;
  logic               local_pop;
  logic               local_through;
  logic               local_push;
  logic [FLIT_W-1:0]  local_head_data;
  logic [FLIT_W-1:0]  eject_flit_next;
  logic               eject_enable;
  logic               eject_clk;
  logic [FLIT_W-1:0]  eject_flit_q;
  logic [BANKS-1:0]   eject_reserve;
  logic [BANKS-1:0]   eject_push_q;
  logic [BANKS-1:0]   eject_not_full;

  fac_ring_fifo #(
    .DEPTH  (RING_FIFO_DEPTH),
    .WIDTH  (FLIT_W),
    .SIDE_W (3)
  ) u_local_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (local_push),
    .push_data   (west_flit),
    .push_side   ({west_type == FLIT_READ_CLEAR, west_bank}),
    .pop         (local_pop),
    .nonempty    (local_nonempty),
    .head_side   (local_head_side),
    .head_data   (local_head_data)
  );

  assign local_head_valid      = local_nonempty || west_local;
  assign local_head_bank       = local_nonempty ? local_head_side[1:0] : west_bank;
  assign local_head_read_clear = local_nonempty ? local_head_side[2] : (west_type == FLIT_READ_CLEAR);
  assign local_take            = local_head_valid && eject_not_full[local_head_bank];
  assign local_pop             = local_take && local_nonempty;
  assign local_through         = local_take && !local_nonempty;
  assign local_push            = west_local && !local_through;
  assign eject_flit_next       = local_nonempty ? local_head_data : west_flit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_reserve
    assign eject_reserve[bank] = local_take && (local_head_bank == 2'(bank));
  end

  // Eject register
  // The taken flit is registered once here, next to the local buffer, and
  // written to its eject buffer a cycle later. The eject buffers are about
  // 150 um apart, so the bus to them gets a cycle of its own.
  assign eject_enable = local_take || !rst_n;

  fac_clock_gate u_eject_gate (
    .clk       (clk),
    .enable    (eject_enable),
    .scan_en   (scan_en),
    .gated_clk (eject_clk)
  );

  always_ff @(posedge eject_clk) begin
    if (!rst_n) begin
      eject_flit_q <= '0;
    end else begin
      eject_flit_q <= eject_flit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_push_q <= '0;
    end else begin
      eject_push_q <= eject_reserve;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_eject
    fac_ring_eject u_eject (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .reserve      (eject_reserve[bank]),
      .push         (eject_push_q[bank]),
      .push_data    (eject_flit_q),
      .not_full     (eject_not_full[bank]),
      .eject_valid  (eject_valid[bank]),
      .eject_data   (eject_data[bank]),
      .eject_credit (eject_credit[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Transit and forwarded response buffers
  // ---------------------------------------------------------------------------

  logic               transit_nonempty;
  logic               transit_head_next_local;
  logic               transit_valid;
  logic               transit_next_local;
  logic               transit_pop;
  logic               transit_through;
  logic               transit_push;
  logic [FLIT_W-1:0]  transit_head_data;
  logic               forward_nonempty;
  logic               forward_side_unused;
  logic               forward_valid;
  logic               forward_pop;
  logic               forward_through;
  logic               forward_push;
  logic [FLIT_W-1:0]  forward_head_data;
  logic [SOURCES-1:0] grant;

  fac_ring_fifo #(
    .DEPTH  (RING_FIFO_DEPTH),
    .WIDTH  (FLIT_W),
    .SIDE_W (1)
  ) u_transit_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (transit_push),
    .push_data   (west_flit),
    .push_side   (west_next_local),
    .pop         (transit_pop),
    .nonempty    (transit_nonempty),
    .head_side   (transit_head_next_local),
    .head_data   (transit_head_data)
  );

  assign transit_valid      = transit_nonempty || west_transit;
  assign transit_next_local = transit_nonempty ? transit_head_next_local : west_next_local;
  assign transit_pop        = grant[SOURCE_TRANSIT] && transit_nonempty;
  assign transit_through    = grant[SOURCE_TRANSIT] && !transit_nonempty;
  assign transit_push       = west_transit && !transit_through;

  fac_ring_fifo #(
    .DEPTH  (RING_FIFO_DEPTH),
    .WIDTH  (FLIT_W),
    .SIDE_W (1)
  ) u_forward_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (forward_push),
    .push_data   (west_flit),
    .push_side   (1'b0),
    .pop         (forward_pop),
    .nonempty    (forward_nonempty),
    .head_side   (forward_side_unused),
    .head_data   (forward_head_data)
  );

  assign forward_valid   = forward_nonempty || west_forward;
  assign forward_pop     = grant[SOURCE_FORWARD] && forward_nonempty;
  assign forward_through = grant[SOURCE_FORWARD] && !forward_nonempty;
  assign forward_push    = west_forward && !forward_through;

  // ---------------------------------------------------------------------------
  // Local response buffer
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]              response_full;
  logic [BANKS-1:0]              response_pick;
  logic [BANKS-1:0]              response_select;
  logic [BANKS-1:0][FLIT_W-1:0]  response_flit;
  logic [FLIT_W-1:0]             response_line;
  logic [1:0]                    response_pointer_q;
  logic [1:0]                    response_index;
  logic                          response_found;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_response
    assign response_select[bank] = grant[SOURCE_RESPONSE] && response_pick[bank];

    fac_ring_response u_response (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .cfg_ready   (cfg_ready),
      .resp_valid  (resp_valid[bank]),
      .resp_data   (resp_data[bank]),
      .resp_credit (resp_credit[bank]),
      .full        (response_full[bank]),
      .select      (response_select[bank]),
      .flit        (response_flit[bank])
    );
  end

  // round-robin among banks from the pointer
  always_comb begin
    response_pick  = '0;
    response_found = 1'b0;
    response_index = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      response_index = response_pointer_q + 2'(offset);
      if (!response_found && response_full[response_index]) begin
        response_pick[response_index] = 1'b1;
        response_found                = 1'b1;
      end
    end
  end

  // pick comes from registers only, so this merge runs ahead of the grant
  always_comb begin
    response_line = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      response_line = response_line | (response_flit[bank] & {FLIT_W{response_pick[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pointer_q <= '0;
    end else if (grant[SOURCE_RESPONSE]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (response_pick[bank]) begin
          response_pointer_q <= 2'(bank + 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Downstream credits
  // ---------------------------------------------------------------------------

  logic [CLASSES-1:0] can_send_one;
  logic [CLASSES-1:0] can_send_two;
  logic [CLASSES-1:0] credit_take;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_credit
    fac_ring_credit u_credit (
      .clk          (clk),
      .rst_n        (rst_n),
      .credit_in    (downstream_credit[class_index]),
      .take         (credit_take[class_index]),
      .can_send_one (can_send_one[class_index]),
      .can_send_two (can_send_two[class_index])
    );
  end

  assign credit_take[CLASS_LOCAL]    = grant[SOURCE_TRANSIT] && transit_next_local;
  assign credit_take[CLASS_TRANSIT]  = grant[SOURCE_TRANSIT] && !transit_next_local;
  assign credit_take[CLASS_RESPONSE] = grant[SOURCE_FORWARD] || grant[SOURCE_RESPONSE];

  // ---------------------------------------------------------------------------
  // East merge
  // ---------------------------------------------------------------------------

  logic [SOURCES-1:0]  request;
  logic [1:0]          merge_pointer_q;
  logic [1:0]          merge_index;
  logic                merge_found;
  logic                response_turn;
  logic                one_credit;
  logic                forward_held;
  logic                hold_done;
  logic                hold_long_q;
  logic [HOLD_W-1:0]   hold_limit;
  logic [HOLD_W-1:0]   hold_count_q;
  logic                stop_valid_q;
  logic [FLIT_W-1:0]   stop_flit_q;
  logic [FLIT_W-1:0]   transit_flit;
  logic [FLIT_W-1:0]   forward_flit;
  logic [FLIT_W-1:0]   stop_flit_next;

  // A forwarded flit needs one credit of its class, a local response two.
  // While a local response has the turn and the stop holds one response
  // credit, forwarded flits may not take it until the hold has run out, so
  // that a stream of forwarded responses cannot keep the count below two.
  // The first hold of a turn lasts RESPONSE_HOLD cycles. A downstream that
  // returns its credits more slowly lets a forwarded response take the one
  // credit once; from then on each hold of the turn lasts until the next
  // credit returns or RESPONSE_HOLD_LONG cycles pass, so the local response
  // leaves with the second credit that returns within that time. Every hold
  // ends, because a stop that kept its credit for good would deadlock a ring
  // in which every stop waits for a second one.
  assign response_turn = (response_full != '0) && (merge_pointer_q == 2'(SOURCE_RESPONSE));
  assign one_credit    = can_send_one[CLASS_RESPONSE] && !can_send_two[CLASS_RESPONSE];
  assign hold_limit    = hold_long_q ? HOLD_W'(RESPONSE_HOLD_LONG) : HOLD_W'(RESPONSE_HOLD);
  assign hold_done     = hold_count_q == hold_limit;
  assign forward_held  = response_turn && one_credit && !hold_done;

  assign request[SOURCE_TRANSIT]  = transit_valid
                                    && (transit_next_local ? can_send_one[CLASS_LOCAL]
                                                           : can_send_one[CLASS_TRANSIT]);
  assign request[SOURCE_FORWARD]  = forward_valid && can_send_one[CLASS_RESPONSE] && !forward_held;
  assign request[SOURCE_RESPONSE] = (response_full != '0) && can_send_two[CLASS_RESPONSE];

  // Round-robin from the pointer. While the local responses keep the turn,
  // the search goes from them to the forwarded responses and then to
  // transit, so a forwarded response whose hold has run out takes the one
  // credit whatever the transit load.
  always_comb begin
    grant       = '0;
    merge_found = 1'b0;
    merge_index = '0;
    for (int offset = 0; offset < SOURCES; offset++) begin
      if (response_turn) begin
        merge_index = 2'(SOURCE_RESPONSE - offset);
      end else begin
        merge_index = 2'((int'(merge_pointer_q) + offset) % SOURCES);
      end
      if (!merge_found && request[merge_index]) begin
        grant[merge_index] = 1'b1;
        merge_found        = 1'b1;
      end
    end
  end

  // A local response keeps the turn until it is granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pointer_q <= '0;
    end else begin
      if (grant[SOURCE_TRANSIT] && !response_turn) begin
        merge_pointer_q <= 2'(SOURCE_FORWARD);
      end
      if (grant[SOURCE_FORWARD]) begin
        merge_pointer_q <= 2'(SOURCE_RESPONSE);
      end
      if (grant[SOURCE_RESPONSE]) begin
        merge_pointer_q <= 2'(SOURCE_TRANSIT);
      end
    end
  end

  // Hold counter, and the long holds once a hold of the turn has run out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= '0;
      hold_long_q  <= 1'b0;
    end else if (grant[SOURCE_RESPONSE] || !response_turn) begin
      hold_count_q <= '0;
      hold_long_q  <= 1'b0;
    end else if (grant[SOURCE_FORWARD]) begin
      hold_count_q <= '0;
      hold_long_q  <= hold_long_q || hold_done;
    end else if (one_credit && !hold_done) begin
      hold_count_q <= hold_count_q + HOLD_W'(1);
    end
  end

  // Each source is chosen from registered state first, so the grant meets
  // the data in one AND-OR level at the ring-stop register.
  assign transit_flit   = transit_nonempty ? transit_head_data : west_flit;
  assign forward_flit   = forward_nonempty ? forward_head_data : west_flit;
  assign stop_flit_next = (transit_flit & {FLIT_W{grant[SOURCE_TRANSIT]}})
                        | (forward_flit & {FLIT_W{grant[SOURCE_FORWARD]}})
                        | (response_line & {FLIT_W{grant[SOURCE_RESPONSE]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_valid_q <= 1'b0;
      stop_flit_q  <= '0;
    end else begin
      stop_valid_q <= grant != '0;
      stop_flit_q  <= stop_flit_next;
    end
  end

  assign stop_valid = stop_valid_q;
  assign stop_flit  = stop_flit_q;

  // ---------------------------------------------------------------------------
  // Upstream credit return
  // ---------------------------------------------------------------------------

  logic [CLASSES-1:0][1:0] freed;

  assign freed[CLASS_LOCAL]    = 2'(local_take) + 2'(west_drop_local);
  assign freed[CLASS_TRANSIT]  = 2'(grant[SOURCE_TRANSIT]);
  assign freed[CLASS_RESPONSE] = 2'(grant[SOURCE_FORWARD]) + 2'(west_drop_response);

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_return
    fac_ring_credit_return u_return (
      .clk          (clk),
      .rst_n        (rst_n),
      .cfg_ready    (cfg_ready),
      .freed        (freed[class_index]),
      .credit_pulse (credit_return[class_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------

  assign accumulate_event = local_take && !local_head_read_clear;
  assign read_clear_event = local_take && local_head_read_clear;
  assign drop_event       = west_drop_local || west_drop_response;

endmodule
