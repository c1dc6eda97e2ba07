// -----------------------------------------------------------------------------
// fac_cfg_shadow.sv : clk-side configuration copy and status counters
// -----------------------------------------------------------------------------

module fac_cfg_shadow
  import fac_pkg::*;
#(
  parameter int TRANSFER_W = int'(REG_T_RP) + 1 + 2 * NODE_W + DRAM_CFG_W,
  parameter int STATUS_W   = 66
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // crossing from the configuration node
  input  logic                   config_live,
  input  logic                   transfer_request,
  input  logic [TRANSFER_W-1:0]  transfer_data,
  output logic                   transfer_acknowledge,
  output logic                   copy_needed,
  output logic                   clk_live,
  output logic                   status_request,
  output logic [STATUS_W-1:0]    status_data,
  input  logic                   status_acknowledge,

  // status events
  input  logic                   accumulate_event,
  input  logic                   read_clear_event,
  input  logic                   miss_event,
  input  logic [1:0]             drops,
  input  logic                   dram_ready,

  // applied copy
  output logic [NODE_W-1:0]      node_id,
  output logic [NODE_W-1:0]      next_node_id,
  output dram_cfg_t              dram_cfg,
  output logic                   cfg_ready
);

  localparam dram_cfg_t DRAM_RESET = '{
    refresh_enable : 1'b1,
    t_rp           : T_RP_RESET,
    t_refi         : T_REFI_RESET,
    t_rfc          : T_RFC_RESET,
    t_rtw          : T_RTW_RESET,
    t_wtr          : T_WTR_RESET,
    t_rrd          : T_RRD_RESET,
    t_wra_act      : T_WRA_ACT_RESET,
    t_rda_act      : T_RDA_ACT_RESET,
    t_rc           : T_RC_RESET,
    t_rcd          : T_RCD_RESET
  };

  localparam int WRITABLE   = int'(REG_T_RP) + 1;
  localparam int SETTINGS_W = TRANSFER_W - WRITABLE;

  localparam logic [SETTINGS_W-1:0] SETTINGS_RESET = {NODE_W'(0), NODE_W'(1), DRAM_RESET};

  // ---------------------------------------------------------------------------
  // Crossing synchronisers
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic config_live_seen;
  logic status_acknowledge_seen;

  fac_sync_bit u_sync_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .d_async (transfer_request),
    .q       (request_seen)
  );

  fac_sync_bit u_sync_config_live (
    .clk     (clk),
    .rst_n   (rst_n),
    .d_async (config_live),
    .q       (config_live_seen)
  );

  fac_sync_bit u_sync_status_acknowledge (
    .clk     (clk),
    .rst_n   (rst_n),
    .d_async (status_acknowledge),
    .q       (status_acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Copy, confirm and apply
  // ---------------------------------------------------------------------------

  logic                   live_q;
  logic                   copy_needed_q;
  logic                   confirming_q;
  logic [1:0]             confirm_count_q;
  logic                   acknowledge_q;
  logic                   ready_q;
  logic [TRANSFER_W-1:0]  pending_q;
  logic [SETTINGS_W-1:0]  applied_q;
  logic                   take_copy;
  logic                   apply_copy;
  logic [WRITABLE-1:0]    written;
  logic [SETTINGS_W-1:0]  settings;
  dram_cfg_t              dram_written;
  logic [SETTINGS_W-1:0]  replace;
  logic [SETTINGS_W-1:0]  merged;

  assign take_copy  = request_seen && config_live_seen && !confirming_q && !acknowledge_q;
  assign apply_copy = confirming_q && request_seen && config_live_seen && (confirm_count_q == 2'd2);

  // A cfg_rst_n that lands while the request is high clears the transfer
  // register and the request on the same cfg_clk edge. The copy is therefore
  // applied only if the request is still seen three cycles after it was taken,
  // which is later than any copy that such a reset could have disturbed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirming_q    <= 1'b0;
      confirm_count_q <= '0;
      pending_q       <= {WRITABLE'(0), SETTINGS_RESET};
    end else begin
      if (take_copy) begin
        confirming_q    <= 1'b1;
        confirm_count_q <= '0;
        pending_q       <= transfer_data;
      end else if (!request_seen || !config_live_seen || apply_copy) begin
        confirming_q    <= 1'b0;
        confirm_count_q <= '0;
      end else if (confirming_q) begin
        confirm_count_q <= confirm_count_q + 2'd1;
      end
    end
  end

  // field masks by register
  assign written  = pending_q[TRANSFER_W-1 -: WRITABLE];
  assign settings = pending_q[SETTINGS_W-1:0];

  assign dram_written.refresh_enable = written[REG_CONTROL[3:0]];
  assign dram_written.t_rp           = {8{written[REG_T_RP[3:0]]}};
  assign dram_written.t_refi         = {16{written[REG_T_REFI[3:0]]}};
  assign dram_written.t_rfc          = {10{written[REG_T_RFC[3:0]]}};
  assign dram_written.t_rtw          = {8{written[REG_T_RTW[3:0]]}};
  assign dram_written.t_wtr          = {8{written[REG_T_WTR[3:0]]}};
  assign dram_written.t_rrd          = {8{written[REG_T_RRD[3:0]]}};
  assign dram_written.t_wra_act      = {8{written[REG_T_WRA_ACT[3:0]]}};
  assign dram_written.t_rda_act      = {8{written[REG_T_RDA_ACT[3:0]]}};
  assign dram_written.t_rc           = {8{written[REG_T_RC[3:0]]}};
  assign dram_written.t_rcd          = {8{written[REG_T_RCD[3:0]]}};

  // A copy replaces only the registers written since cfg_rst_n, so a
  // configuration reset never brings a reset value into force. After rst_n the
  // copy starts from the reset values, which the node holds for every register
  // not written.
  assign replace = {{NODE_W{written[REG_NODE_ID[3:0]]}},
                    {NODE_W{written[REG_NEXT_NODE_ID[3:0]]}},
                    dram_written};
  assign merged  = (settings & replace) | (applied_q & ~replace);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q        <= 1'b0;
      copy_needed_q <= 1'b0;
      acknowledge_q <= 1'b0;
      ready_q       <= 1'b0;
      applied_q     <= SETTINGS_RESET;
    end else begin
      live_q        <= 1'b1;
      copy_needed_q <= !ready_q && !apply_copy;
      if (apply_copy) begin
        acknowledge_q <= 1'b1;
        ready_q       <= 1'b1;
        applied_q     <= merged;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign transfer_acknowledge = acknowledge_q;
  assign copy_needed          = copy_needed_q;
  assign clk_live             = live_q;
  assign cfg_ready            = ready_q;
  assign node_id              = applied_q[SETTINGS_W-1 -: NODE_W];
  assign next_node_id         = applied_q[DRAM_CFG_W +: NODE_W];
  assign dram_cfg             = applied_q[DRAM_CFG_W-1:0];

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic         accumulate_q;
  logic         read_clear_q;
  logic         miss_q;
  logic [1:0]   drop_q;
  logic [15:0]  acc_count;
  logic [15:0]  rdc_count;
  logic [15:0]  miss_count;
  logic [15:0]  drop_count;

  // events are registered first, the miss event comes across the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
      read_clear_q <= 1'b0;
      miss_q       <= 1'b0;
      drop_q       <= '0;
      acc_count    <= '0;
      rdc_count    <= '0;
      miss_count   <= '0;
      drop_count   <= '0;
    end else begin
      accumulate_q <= accumulate_event;
      read_clear_q <= read_clear_event;
      miss_q       <= miss_event;
      drop_q       <= drops;
      acc_count    <= acc_count + 16'(accumulate_q);
      rdc_count    <= rdc_count + 16'(read_clear_q);
      miss_count   <= miss_count + 16'(miss_q);
      drop_count   <= drop_count + 16'(drop_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------

  logic                 status_request_q;
  logic [STATUS_W-1:0]  snapshot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request_q <= 1'b0;
      snapshot_q       <= '0;
    end else begin
      if (!status_request_q && !status_acknowledge_seen && config_live_seen) begin
        status_request_q <= 1'b1;
        snapshot_q       <= {acc_count, rdc_count, miss_count, drop_count, dram_ready, ready_q};
      end else if (status_request_q && status_acknowledge_seen) begin
        status_request_q <= 1'b0;
      end
    end
  end

  assign status_request = status_request_q;
  assign status_data    = snapshot_q;

endmodule
