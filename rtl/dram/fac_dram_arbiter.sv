// -----------------------------------------------------------------------------
// fac_dram_arbiter.sv : round-robin miss record arbiter and credits
// -----------------------------------------------------------------------------

module fac_dram_arbiter
  import fac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          dram_ready,
  input  logic                          block,
  input  logic [BANKS-1:0]              record_valid,
  input  logic [BANKS-1:0][31:1]        record_header,
  input  logic [BANKS-1:0][LINE_W-1:0]  record_data,
  output logic [BANKS-1:0]              pop,
  output logic                          push,
  output logic [1:0]                    push_bank,
  output logic [31:1]                   push_header,
  output logic                          evict_write,
  output logic [4:0]                    evict_slot,
  output logic [LINE_W-1:0]             evict_data,
  output logic [BANKS-1:0]              miss_credit,
  output logic                          miss_event
);

  localparam int CREDIT_W = $clog2(MISS_CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  // Nothing is granted while the eviction buffer is read for a write command,
  // because a granted dirty record writes that buffer in the same cycle.
  logic [BANKS-1:0] request;
  logic [1:0]       last_bank;

  assign request = block ? '0 : record_valid;

  always_comb begin
    logic [1:0] candidate;
    pop       = '0;
    push_bank = last_bank;
    for (int offset = BANKS; offset >= 1; offset--) begin
      candidate = last_bank + 2'(offset);
      if (request[candidate]) begin
        pop       = '0;
        pop[candidate] = 1'b1;
        push_bank = candidate;
      end
    end
  end

  assign push = |request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= '0;
    end else if (push) begin
      last_bank <= push_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Granted record
  // ---------------------------------------------------------------------------

  always_comb begin
    push_header = '0;
    evict_data  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      push_header = push_header | (record_header[bank] & {31{pop[bank]}});
      evict_data  = evict_data  | (record_data[bank]   & {LINE_W{pop[bank]}});
    end
  end

  assign evict_write = push & push_header[REC_DIRTY];
  assign evict_slot  = {push_bank, push_header[REC_TOKEN_HI:REC_TOKEN_LO]};

  // ---------------------------------------------------------------------------
  // Credits and miss event
  // ---------------------------------------------------------------------------

  // Every bank receives its first credits together, one a cycle, as soon as
  // the DRAM is ready. No record can be staged before then.
  logic [CREDIT_W-1:0] initial_credits;
  logic                initial_pulse;

  assign initial_pulse = dram_ready & (initial_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= CREDIT_W'(MISS_CREDITS);
      miss_credit     <= '0;
      miss_event      <= 1'b0;
    end else begin
      if (initial_pulse) begin
        initial_credits <= initial_credits - CREDIT_W'(1);
      end
      miss_credit <= pop | {BANKS{initial_pulse}};
      miss_event  <= push;
    end
  end

endmodule
