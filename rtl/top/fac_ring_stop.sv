// -----------------------------------------------------------------------------
// fac_ring_stop.sv : class buffers, bank ejection and east merge
// -----------------------------------------------------------------------------

module fac_ring_stop
  import fac_pkg::*;
  import fac_ring_class_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_ready,
  input  logic [NODE_W-1:0]             node_id,
  input  logic [NODE_W-1:0]             next_node_id,

  // west edge
  input  logic                          west_valid,
  input  logic [FLIT_W-1:0]             west_flit,
  input  logic                          west_for_node,
  input  logic                          west_next_local,
  input  logic                          west_below_node,
  input  logic                          west_next_wrap,
  input  logic                          west_no_node,
  input  logic [1:0]                    west_bank,
  output logic [RING_CLASSES-1:0]       credit_return,

  // east edge
  output logic                          stop_valid,
  output logic [FLIT_W-1:0]             stop_flit,
  input  logic [RING_CLASSES-1:0]       downstream_credit,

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
  output logic [1:0]                    drops
);

  localparam int SOURCE_TRANSIT  = 0;
  localparam int SOURCE_FORWARD  = 1;
  localparam int SOURCE_WRAP     = 2;
  localparam int SOURCE_RESPONSE = 3;
  localparam int SOURCES         = 4;

  // ---------------------------------------------------------------------------
  // Inbound class
  // ---------------------------------------------------------------------------

  logic [1:0]         west_type;
  logic               west_is_response;
  logic               west_is_reserved;
  logic               west_local;
  logic               west_transit;
  logic               west_response;
  logic               west_forward;
  logic               west_wrap_forward;
  logic               west_drop_local;
  logic               west_drop_response;

  assign west_type          = west_flit[TYPE_HI:TYPE_LO];
  assign west_is_response   = west_type == FLIT_RESPONSE;
  assign west_is_reserved   = west_type == FLIT_RESERVED;
  assign west_local         = west_valid && west_for_node && !west_is_response && !west_is_reserved;
  assign west_transit       = west_valid && !west_for_node && !west_is_response;
  assign west_response      = west_valid && west_is_response;
  assign west_drop_local    = west_valid && west_for_node && west_is_reserved;
  assign west_drop_response = west_response && (west_for_node || west_no_node);
  assign west_forward       = west_response && !west_drop_response && !west_below_node;
  assign west_wrap_forward  = west_response && !west_drop_response && west_below_node;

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

  // The response buffer holds forwarded responses of class CLASS_RESPONSE,
  // which always leave in that class. The wrap buffer holds those of class
  // CLASS_WRAP, which change to CLASS_RESPONSE on the dateline.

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
  logic               wrap_nonempty;
  logic               wrap_head_next_wrap;
  logic               wrap_valid;
  logic               wrap_next_wrap;
  logic               wrap_pop;
  logic               wrap_through;
  logic               wrap_push;
  logic [FLIT_W-1:0]  wrap_head_data;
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

  fac_ring_fifo #(
    .DEPTH  (RING_FIFO_DEPTH),
    .WIDTH  (FLIT_W),
    .SIDE_W (1)
  ) u_wrap_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (wrap_push),
    .push_data   (west_flit),
    .push_side   (west_next_wrap),
    .pop         (wrap_pop),
    .nonempty    (wrap_nonempty),
    .head_side   (wrap_head_next_wrap),
    .head_data   (wrap_head_data)
  );

  assign wrap_valid     = wrap_nonempty || west_wrap_forward;
  assign wrap_next_wrap = wrap_nonempty ? wrap_head_next_wrap : west_next_wrap;
  assign wrap_pop       = grant[SOURCE_WRAP] && wrap_nonempty;
  assign wrap_through   = grant[SOURCE_WRAP] && !wrap_nonempty;
  assign wrap_push      = west_wrap_forward && !wrap_through;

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
  logic                          response_valid;
  logic                          response_wrap;
  logic                          response_no_node;
  logic                          response_sendable;
  logic                          response_discard;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_response
    assign response_select[bank] = (grant[SOURCE_RESPONSE] || response_discard) && response_pick[bank];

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

  // A response whose requester no node can be is dropped from the head.
  always_comb begin
    {response_wrap, response_no_node} = response_route(response_line[DEST_HI:DEST_LO],
                                                       node_id, next_node_id);
  end

  assign response_valid    = response_full != '0;
  assign response_sendable = response_valid && !response_no_node;
  assign response_discard  = response_valid && response_no_node;

  // The pointer stands on the picked bank until its response leaves, so
  // that a bank which fills nearer the pointer cannot take the head from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pointer_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (response_pick[bank]) begin
          response_pointer_q <= (grant[SOURCE_RESPONSE] || response_discard) ? 2'(bank + 1) : 2'(bank);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Downstream credits
  // ---------------------------------------------------------------------------

  logic [RING_CLASSES-1:0] can_send;
  logic [RING_CLASSES-1:0] credit_take;

  for (genvar class_index = 0; class_index < RING_CLASSES; class_index++) begin : g_credit
    fac_ring_credit u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit_in (downstream_credit[class_index]),
      .take      (credit_take[class_index]),
      .can_send  (can_send[class_index])
    );
  end

  assign credit_take[CLASS_LOCAL]    = grant[SOURCE_TRANSIT] && transit_next_local;
  assign credit_take[CLASS_TRANSIT]  = grant[SOURCE_TRANSIT] && !transit_next_local;
  assign credit_take[CLASS_RESPONSE] = grant[SOURCE_FORWARD]
                                       || (grant[SOURCE_WRAP] && !wrap_next_wrap)
                                       || (grant[SOURCE_RESPONSE] && !response_wrap);
  assign credit_take[CLASS_WRAP]     = (grant[SOURCE_WRAP] && wrap_next_wrap)
                                       || (grant[SOURCE_RESPONSE] && response_wrap);

  // ---------------------------------------------------------------------------
  // East merge
  // ---------------------------------------------------------------------------

  logic [SOURCES-1:0]  request;
  logic [1:0]          merge_pointer_q;
  logic [1:0]          merge_index;
  logic                merge_found;
  logic [1:0]          forward_wants;
  logic [1:0]          response_wants;
  logic [1:0]          prefer_response_q;
  logic [1:0]          forward_allowed;
  logic [1:0]          response_allowed;
  logic [1:0]          response_credit_held;
  logic                stop_valid_q;
  logic [FLIT_W-1:0]   stop_flit_q;
  logic [FLIT_W-1:0]   transit_flit;
  logic [FLIT_W-1:0]   forward_flit;
  logic [FLIT_W-1:0]   wrap_flit;
  logic [FLIT_W-1:0]   stop_flit_next;

  // Every flit, new or forwarded, needs one credit of the class it is sent
  // in. Index 0 of the two-bit vectors below is CLASS_RESPONSE and index 1
  // CLASS_WRAP. While forwarded and local responses both wait for a class,
  // only the side that the class's flag prefers may take its credits, and
  // each grant in the class hands the preference to the other side.
  assign response_credit_held = {can_send[CLASS_WRAP], can_send[CLASS_RESPONSE]};

  assign forward_wants[0]  = forward_valid || (wrap_valid && !wrap_next_wrap);
  assign forward_wants[1]  = wrap_valid && wrap_next_wrap;
  assign response_wants[0] = response_sendable && !response_wrap;
  assign response_wants[1] = response_sendable && response_wrap;
  assign forward_allowed   = ~(response_wants & prefer_response_q);
  assign response_allowed  = ~(forward_wants & ~prefer_response_q);

  assign request[SOURCE_TRANSIT]  = transit_valid
                                    && (transit_next_local ? can_send[CLASS_LOCAL]
                                                           : can_send[CLASS_TRANSIT]);
  assign request[SOURCE_FORWARD]  = forward_valid && response_credit_held[0] && forward_allowed[0];
  assign request[SOURCE_WRAP]     = wrap_valid && response_credit_held[wrap_next_wrap]
                                    && forward_allowed[wrap_next_wrap];
  assign request[SOURCE_RESPONSE] = response_sendable && response_credit_held[response_wrap]
                                    && response_allowed[response_wrap];

  // round-robin from the pointer
  always_comb begin
    grant       = '0;
    merge_found = 1'b0;
    merge_index = '0;
    for (int offset = 0; offset < SOURCES; offset++) begin
      merge_index = merge_pointer_q + 2'(offset);
      if (!merge_found && request[merge_index]) begin
        grant[merge_index] = 1'b1;
        merge_found        = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pointer_q <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          merge_pointer_q <= 2'(source + 1);
        end
      end
    end
  end

  // class preference between forwarded and local responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_response_q <= '1;
    end else begin
      if (grant[SOURCE_FORWARD]) begin
        prefer_response_q[0] <= 1'b1;
      end
      if (grant[SOURCE_WRAP]) begin
        prefer_response_q[wrap_next_wrap] <= 1'b1;
      end
      if (grant[SOURCE_RESPONSE]) begin
        prefer_response_q[response_wrap] <= 1'b0;
      end
    end
  end

  // Each source is chosen from registered state first, so the grant meets
  // the data in one AND-OR level at the ring-stop register.
  assign transit_flit   = transit_nonempty ? transit_head_data : west_flit;
  assign forward_flit   = forward_nonempty ? forward_head_data : west_flit;
  assign wrap_flit      = wrap_nonempty ? wrap_head_data : west_flit;
  assign stop_flit_next = (transit_flit & {FLIT_W{grant[SOURCE_TRANSIT]}})
                        | (forward_flit & {FLIT_W{grant[SOURCE_FORWARD]}})
                        | (wrap_flit & {FLIT_W{grant[SOURCE_WRAP]}})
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

  logic [RING_CLASSES-1:0][1:0] freed;

  assign freed[CLASS_LOCAL]    = 2'(local_take) + 2'(west_drop_local);
  assign freed[CLASS_TRANSIT]  = 2'(grant[SOURCE_TRANSIT]);
  assign freed[CLASS_RESPONSE] = 2'(grant[SOURCE_FORWARD]) + 2'(west_drop_response && !west_below_node);
  assign freed[CLASS_WRAP]     = 2'(grant[SOURCE_WRAP]) + 2'(west_drop_response && west_below_node);

  for (genvar class_index = 0; class_index < RING_CLASSES; class_index++) begin : g_return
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
  assign drops            = 2'(west_drop_local || west_drop_response) + 2'(response_discard);

endmodule
