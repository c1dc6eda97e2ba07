// -----------------------------------------------------------------------------
// fac_dram_scheduler.sv : in-order close-page DFI command scheduler
// -----------------------------------------------------------------------------

module fac_dram_scheduler
  import fac_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  dram_cfg_t       cfg,
  input  logic            cfg_ready,
  input  logic            record_valid,
  input  logic [1:0]      record_bank,
  input  logic [31:1]     record_header,
  output logic            record_pop,
  input  logic            write_data_busy,
  output logic            write_sent,
  output logic            read_sent,
  output logic [4:0]      sent_slot,
  output logic            dram_ready,
  output logic            dfi_init_start,
  input  logic            dfi_init_complete,
  output logic            dfi_cs,
  output logic [2:0]      dfi_cmd,
  output logic [3:0]      dfi_bank,
  output logic [9:0]      dfi_address
);

  localparam int DRAM_BANKS = 1 << DFI_BANK_W;

  typedef enum logic [1:0] {
    STEP_ACTIVATE_VICTIM = 2'd0,
    STEP_WRITE           = 2'd1,
    STEP_ACTIVATE_MISS   = 2'd2,
    STEP_READ            = 2'd3
  } step_t;

  typedef enum logic [2:0] {
    INIT_CONFIG    = 3'd0,
    INIT_PHY       = 3'd1,
    INIT_PRECHARGE = 3'd2,
    INIT_REFRESH   = 3'd3,
    INIT_SETTLE    = 3'd4,
    RUNNING        = 3'd5
  } init_state_t;

  // ---------------------------------------------------------------------------
  // Initialisation
  // ---------------------------------------------------------------------------

  init_state_t init_state;
  logic        init_complete;
  logic [1:0]  init_round_trip;
  logic        quiet_ready;
  logic        init_done;
  logic        init_precharge_go;
  logic        init_refresh_go;
  logic        running;

  // dfi_init_complete may still be high from before a reset. It is taken
  // only after dfi_init_start has been out for a full round trip through
  // the PHY and both port registers.
  assign init_done         = (init_state == INIT_PHY) & init_complete & (init_round_trip == 2'd3);
  assign init_precharge_go = (init_state == INIT_PRECHARGE) & quiet_ready;
  assign init_refresh_go   = (init_state == INIT_REFRESH) & quiet_ready;
  assign running           = (init_state == RUNNING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state      <= INIT_CONFIG;
      init_complete   <= 1'b0;
      init_round_trip <= '0;
      dfi_init_start  <= 1'b0;
      dram_ready      <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
      if (dfi_init_start && init_round_trip != 2'd3) begin
        init_round_trip <= init_round_trip + 2'd1;
      end
      case (init_state)
        INIT_CONFIG: begin
          if (cfg_ready) begin
            init_state     <= INIT_PHY;
            dfi_init_start <= 1'b1;
          end
        end
        INIT_PHY: begin
          if (init_done) begin
            init_state     <= INIT_PRECHARGE;
            dfi_init_start <= 1'b0;
          end
        end
        INIT_PRECHARGE: begin
          if (quiet_ready) begin
            init_state <= INIT_REFRESH;
          end
        end
        INIT_REFRESH: begin
          if (quiet_ready) begin
            init_state <= INIT_SETTLE;
          end
        end
        INIT_SETTLE: begin
          if (quiet_ready) begin
            init_state <= RUNNING;
            dram_ready <= 1'b1;
          end
        end
        RUNNING: begin
          init_state <= RUNNING;
        end
        default: begin
          init_state <= INIT_CONFIG;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Current record
  // ---------------------------------------------------------------------------

  logic                  current_valid;
  step_t                 current_step;
  logic [1:0]            current_bank;
  logic [TOKEN_W-1:0]    current_token;
  logic [DFI_BANK_W-1:0] victim_dram_bank;
  logic [5:0]            victim_column;
  logic [DFI_BANK_W-1:0] miss_dram_bank;
  logic [8:0]            miss_row;
  logic [5:0]            miss_column;
  logic [2:0]            command_kind;
  logic [DFI_BANK_W-1:0] command_dram_bank;
  logic [DFI_ADDR_W-1:0] command_address;
  logic                  command_go;
  logic                  take_record;

  logic [ADDR_W-1:0]     record_victim_line;
  logic [ADDR_W-1:0]     record_miss_line;
  logic                  record_dirty;

  assign record_dirty       = record_header[REC_DIRTY];
  assign record_victim_line = line_of(record_bank, record_header[REC_SET_HI:REC_SET_LO], record_header[REC_VTAG_HI:REC_VTAG_LO]);
  assign record_miss_line   = line_of(record_bank, record_header[REC_SET_HI:REC_SET_LO], record_header[REC_TAG_HI:REC_TAG_LO]);

  // the next record is taken in the cycle that the current one sends its read
  assign take_record = running & record_valid & (!current_valid | (command_go & current_step == STEP_READ));
  assign record_pop  = take_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid     <= 1'b0;
      current_step      <= STEP_ACTIVATE_VICTIM;
      current_bank      <= '0;
      current_token     <= '0;
      victim_dram_bank  <= '0;
      victim_column     <= '0;
      miss_dram_bank    <= '0;
      miss_row          <= '0;
      miss_column       <= '0;
      command_kind      <= DFI_NOP;
      command_dram_bank <= '0;
      command_address   <= '0;
    end else if (take_record) begin
      current_valid     <= 1'b1;
      current_bank      <= record_bank;
      current_token     <= record_header[REC_TOKEN_HI:REC_TOKEN_LO];
      victim_dram_bank  <= record_victim_line[3:0];
      victim_column     <= record_victim_line[9:4];
      miss_dram_bank    <= record_miss_line[3:0];
      miss_row          <= record_miss_line[18:10];
      miss_column       <= record_miss_line[9:4];
      if (record_dirty) begin
        current_step      <= STEP_ACTIVATE_VICTIM;
        command_kind      <= DFI_ACTIVATE;
        command_dram_bank <= record_victim_line[3:0];
        command_address   <= {1'b0, record_victim_line[18:10]};
      end else begin
        current_step      <= STEP_ACTIVATE_MISS;
        command_kind      <= DFI_ACTIVATE;
        command_dram_bank <= record_miss_line[3:0];
        command_address   <= {1'b0, record_miss_line[18:10]};
      end
    end else if (command_go) begin
      case (current_step)
        STEP_ACTIVATE_VICTIM: begin
          current_step      <= STEP_WRITE;
          command_kind      <= DFI_WRITE_AP;
          command_dram_bank <= victim_dram_bank;
          command_address   <= {4'b0, victim_column};
        end
        STEP_WRITE: begin
          current_step      <= STEP_ACTIVATE_MISS;
          command_kind      <= DFI_ACTIVATE;
          command_dram_bank <= miss_dram_bank;
          command_address   <= {1'b0, miss_row};
        end
        STEP_ACTIVATE_MISS: begin
          current_step      <= STEP_READ;
          command_kind      <= DFI_READ_AP;
          command_dram_bank <= miss_dram_bank;
          command_address   <= {4'b0, miss_column};
        end
        default: begin
          current_valid <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bank timers
  // ---------------------------------------------------------------------------

  logic                  step_activate;
  logic                  step_write;
  logic                  step_read;
  logic [DRAM_BANKS-1:0] command_bank_select;
  logic [DRAM_BANKS-1:0] cycle_ready;
  logic [DRAM_BANKS-1:0] precharge_ready;
  logic [DRAM_BANKS-1:0] activate_ready;
  logic [DRAM_BANKS-1:0] column_ready;
  logic [7:0]            precharge_interval;

  assign step_activate = !current_step[0];
  assign step_write    = (current_step == STEP_WRITE);
  assign step_read     = (current_step == STEP_READ);

  assign precharge_interval = step_write ? cfg.t_wra_act : cfg.t_rda_act;

  for (genvar bank = 0; bank < DRAM_BANKS; bank++) begin : g_bank
    logic activate_load;
    logic column_load;

    assign command_bank_select[bank] = (command_dram_bank == DFI_BANK_W'(bank));
    assign activate_load = command_go & step_activate & command_bank_select[bank];
    assign column_load   = command_go & !step_activate & command_bank_select[bank];

    fac_dram_timer #(.WIDTH(8)) u_cycle (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (activate_load),
      .interval (cfg.t_rc),
      .ready    (cycle_ready[bank])
    );

    fac_dram_timer #(.WIDTH(8)) u_row_to_column (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (activate_load),
      .interval (cfg.t_rcd),
      .ready    (column_ready[bank])
    );

    fac_dram_timer #(.WIDTH(8)) u_precharge (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (column_load),
      .interval (precharge_interval),
      .ready    (precharge_ready[bank])
    );
  end

  assign activate_ready = cycle_ready & precharge_ready;

  // ---------------------------------------------------------------------------
  // Shared timers
  // ---------------------------------------------------------------------------

  logic       activate_to_activate_ready;
  logic       write_to_read_ready;
  logic       read_to_write_ready;
  logic       column_recent;
  logic       quiet_load;
  logic [9:0] quiet_interval;
  logic       refresh_go;

  fac_dram_timer #(.WIDTH(8)) u_activate_to_activate (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (command_go & step_activate),
    .interval (cfg.t_rrd),
    .ready    (activate_to_activate_ready)
  );

  fac_dram_timer #(.WIDTH(8)) u_write_to_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (command_go & step_write),
    .interval (cfg.t_wtr),
    .ready    (write_to_read_ready)
  );

  fac_dram_timer #(.WIDTH(8)) u_read_to_write (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (command_go & step_read),
    .interval (cfg.t_rtw),
    .ready    (read_to_write_ready)
  );

  // T_RFC after the PHY handshake and after every refresh, T_RP after the
  // precharge-all
  assign quiet_load     = init_done | init_precharge_go | init_refresh_go | refresh_go;
  assign quiet_interval = init_precharge_go ? {2'b0, cfg.t_rp} : cfg.t_rfc;

  fac_dram_timer #(.WIDTH(10)) u_quiet (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (quiet_load),
    .interval (quiet_interval),
    .ready    (quiet_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_recent <= 1'b0;
    end else begin
      column_recent <= command_go & !step_activate;
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh
  // ---------------------------------------------------------------------------

  logic [15:0] refresh_count;
  logic        refresh_pending;
  logic        row_open;

  // The interval runs freely, so a refresh held back by traffic does not
  // push the later ones back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else if (!running || !cfg.refresh_enable) begin
      refresh_count   <= cfg.t_refi;
      refresh_pending <= 1'b0;
    end else if (refresh_count <= 16'd1) begin
      refresh_count   <= cfg.t_refi;
      refresh_pending <= 1'b1;
    end else begin
      refresh_count <= refresh_count - 16'd1;
      if (refresh_go) begin
        refresh_pending <= 1'b0;
      end
    end
  end

  // A row opened by the current record is closed by its own column command
  // first. Every bank is then closed once its activate timers have expired.
  assign row_open   = current_valid & !step_activate;
  assign refresh_go = running & refresh_pending & !row_open & quiet_ready & (&activate_ready);

  // ---------------------------------------------------------------------------
  // Command decision
  // ---------------------------------------------------------------------------

  logic selected_activate_ready;
  logic selected_column_ready;
  logic command_allowed;

  assign selected_activate_ready = activate_ready[command_dram_bank];
  assign selected_column_ready   = column_ready[command_dram_bank] & !column_recent;

  // The read of a record waits until the write data path is empty. The
  // stream is in order, so this record's write command and those of every
  // earlier record from the same bank have already been sent. Once no write
  // beat is pending their data has been sent too, which is the token rule
  // for dirty and clean victims alike.
  always_comb begin
    case (current_step)
      STEP_WRITE: begin
        command_allowed = selected_column_ready & read_to_write_ready;
      end
      STEP_READ: begin
        command_allowed = selected_column_ready & write_to_read_ready & !write_data_busy;
      end
      default: begin
        command_allowed = selected_activate_ready & activate_to_activate_ready & !refresh_pending;
      end
    endcase
  end

  assign command_go = running & current_valid & quiet_ready & command_allowed;

  // ---------------------------------------------------------------------------
  // DFI command registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_cs      <= 1'b0;
      dfi_cmd     <= DFI_NOP;
      dfi_bank    <= '0;
      dfi_address <= '0;
      write_sent  <= 1'b0;
      read_sent   <= 1'b0;
      sent_slot   <= '0;
    end else begin
      dfi_cs      <= command_go | refresh_go | init_precharge_go | init_refresh_go;
      dfi_bank    <= command_dram_bank;
      dfi_address <= command_address;
      write_sent  <= command_go & step_write;
      read_sent   <= command_go & step_read;
      sent_slot   <= {current_bank, current_token};
      if (refresh_go || init_refresh_go) begin
        dfi_cmd <= DFI_REFRESH_ALL;
      end else if (init_precharge_go) begin
        dfi_cmd <= DFI_PRECHARGE_ALL;
      end else if (command_go) begin
        dfi_cmd <= command_kind;
      end else begin
        dfi_cmd <= DFI_NOP;
      end
    end
  end

endmodule
