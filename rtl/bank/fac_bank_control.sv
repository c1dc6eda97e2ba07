// -----------------------------------------------------------------------------
// fac_bank_control.sv : slot pipeline, tag sweep and credit counters
// -----------------------------------------------------------------------------

module fac_bank_control
  import fac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                head_valid,
  input  logic                head_read_clear,
  input  logic   [ADDR_W-1:0] head_line,
  input  logic   [NODE_W-1:0] head_requester,
  output logic                head_pop,

  input  logic                fill_ready,
  input  logic  [TOKEN_W-1:0] fill_token,
  output logic                fill_pop,

  input  logic                resp_credit,
  input  logic                miss_credit,
  output logic                sweep_done,

  output logic                tag_enable,
  output logic                tag_write,
  output logic    [SET_W-1:0] tag_address,
  output logic         [63:0] tag_write_data,
  input  logic         [63:0] tag_read_data,

  output logic                data_enable,
  output logic                data_write,
  output logic      [SET_W:0] data_address,

  output logic                select_load,
  output logic                keep,
  output logic                forward,
  output logic                line_enable,
  output logic                addend_load,
  output logic                addend_fill,
  output logic                addend_zero,
  output logic                sum_load,

  output logic                resp_start,
  output logic [HEADER_W-1:0] resp_header,
  output logic                miss_start,
  output logic [HEADER_W-1:0] miss_header
);

  localparam int RESP_W = $clog2(RESP_CREDITS + 1);
  localparam int MISS_W = $clog2(MISS_CREDITS + 1);
  localparam int SET_LO = 2;
  localparam int TAG_LO = SET_LO + SET_W;

  logic     [SET_W:0] sweep_count;
  logic               second_half;
  logic               issue_edge;
  logic               decide_edge;

  logic               issue;
  logic               issue_fill;
  logic   [SET_W-1:0] issue_set;
  logic   [SET_W-1:0] fill_set;
  logic               fill_way;

  logic               s1_valid;
  logic               s1_fill;
  logic               s1_read_clear;
  logic   [SET_W-1:0] s1_set;
  logic   [TAG_W-1:0] s1_tag;
  logic               s1_way;
  logic [TOKEN_W-1:0] s1_token;

  logic               hit;
  logic               miss;
  logic               way;
  logic               stall;
  logic               victim_dirty;
  logic   [TAG_W-1:0] victim_tag;
  logic        [63:0] new_word;
  logic               commit;
  logic               respond;
  logic               record;

  logic               s2_commit;
  logic               s2_resp;
  logic               s2_record;
  logic   [SET_W-1:0] s2_set;
  logic               s2_way;

  logic               write_valid;
  logic   [SET_W-1:0] write_set;
  logic               write_way;

  logic  [RESP_W-1:0] resp_credits;
  logic  [MISS_W-1:0] miss_credits;
  logic [TOKEN_W-1:0] next_token;
  logic               token_ok;

  // ---------------------------------------------------------------------------
  // Tag sweep and slot phase
  // ---------------------------------------------------------------------------

  // A slot lasts two cycles. The issue edge reads the tag SRAM, and the
  // decide edge writes it and reads the data SRAMs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      second_half <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 1'b1;
    end else begin
      second_half <= ~second_half;
    end
  end

  assign sweep_done  = sweep_count[SET_W];
  assign issue_edge  = sweep_done & ~second_half;
  assign decide_edge = second_half;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // A fill takes the slot ahead of the queue.
  assign issue_fill = fill_ready;
  assign issue      = fill_ready | head_valid;
  assign issue_set  = fill_ready ? fill_set : head_line[SET_LO +: SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_fill       <= 1'b0;
      s1_read_clear <= 1'b0;
      s1_set        <= '0;
      s1_tag        <= '0;
      s1_way        <= 1'b0;
      s1_token      <= '0;
    end else if (issue_edge) begin
      s1_valid      <= issue;
      s1_fill       <= issue_fill;
      s1_read_clear <= ~issue_fill & head_read_clear;
      s1_set        <= issue_set;
      s1_tag        <= head_line[TAG_LO +: TAG_W];
      s1_way        <= fill_way;
      s1_token      <= fill_token;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  fac_bank_lookup u_lookup (
    .tag_word       (tag_read_data),
    .op_fill        (s1_fill),
    .op_read_clear  (s1_read_clear),
    .op_tag         (s1_tag),
    .fill_way       (s1_way),
    .resp_credit_ok (resp_credits != '0),
    .miss_credit_ok (miss_credits != '0),
    .token_ok       (token_ok),
    .hit            (hit),
    .miss           (miss),
    .way            (way),
    .stall          (stall),
    .victim_dirty   (victim_dirty),
    .victim_tag     (victim_tag),
    .new_word       (new_word)
  );

  assign commit  = s1_valid & ~stall;
  assign respond = commit & ~s1_fill & s1_read_clear & hit;
  assign record  = commit & miss;

  // A read-and-clear that misses allocates its line and stays at the head
  // until the fill has been added.
  assign head_pop = decide_edge & commit & ~s1_fill & ~(s1_read_clear & miss);
  assign fill_pop = decide_edge & s1_valid & s1_fill;

  // ---------------------------------------------------------------------------
  // Tokens
  // ---------------------------------------------------------------------------

  fac_bank_tokens u_tokens (
    .clk          (clk),
    .rst_n        (rst_n),
    .allocate     (decide_edge & record),
    .allocate_set (s1_set),
    .allocate_way (way),
    .free         (fill_pop),
    .free_token   (s1_token),
    .lookup_token (fill_token),
    .lookup_set   (fill_set),
    .lookup_way   (fill_way),
    .next_token   (next_token),
    .any_free     (token_ok)
  );

  // ---------------------------------------------------------------------------
  // Decide
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_commit <= 1'b0;
      s2_resp   <= 1'b0;
      s2_record <= 1'b0;
      s2_set    <= '0;
      s2_way    <= 1'b0;
    end else if (decide_edge) begin
      s2_commit <= commit;
      s2_resp   <= respond;
      s2_record <= record;
      s2_set    <= s1_set;
      s2_way    <= way;
    end
  end

  // The previous slot writes its line one edge after this slot reads it, so
  // its sum is forwarded when both name the same set and way.
  assign forward     = write_valid & (write_set == s1_set) & (write_way == way);
  assign keep        = s1_fill | (~s1_read_clear & hit);
  assign line_enable = (s1_read_clear & hit) | (miss & victim_dirty);
  assign select_load = decide_edge;
  assign addend_load = decide_edge & s1_valid;
  assign addend_fill = s1_fill;
  assign addend_zero = s1_read_clear;

  // ---------------------------------------------------------------------------
  // Headers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_header <= '0;
      miss_header <= '0;
    end else if (decide_edge) begin
      if (respond) begin
        resp_header <= {FLIT_RESPONSE, head_requester, {LANES{1'b1}}, head_line};
      end
      if (record) begin
        miss_header[REC_DIRTY]                 <= victim_dirty;
        miss_header[REC_TOKEN_HI:REC_TOKEN_LO] <= next_token;
        miss_header[REC_SET_HI:REC_SET_LO]     <= s1_set;
        miss_header[REC_TAG_HI:REC_TAG_LO]     <= s1_tag;
        miss_header[REC_VTAG_HI:REC_VTAG_LO]   <= victim_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum and write stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_set   <= '0;
      write_way   <= 1'b0;
    end else if (issue_edge) begin
      write_valid <= s2_commit;
      write_set   <= s2_set;
      write_way   <= s2_way;
    end
  end

  assign sum_load   = issue_edge & s2_commit;
  assign resp_start = issue_edge & s2_resp;
  assign miss_start = issue_edge & s2_record;

  // ---------------------------------------------------------------------------
  // Tag SRAM
  // ---------------------------------------------------------------------------

  assign tag_enable     = ~sweep_done | (issue_edge & issue) | (decide_edge & commit);
  assign tag_write      = ~sweep_done | decide_edge;
  assign tag_address    = ~sweep_done ? sweep_count[SET_W-1:0] : (decide_edge ? s1_set : issue_set);
  assign tag_write_data = new_word & {64{sweep_done}};

  // ---------------------------------------------------------------------------
  // Data SRAMs
  // ---------------------------------------------------------------------------

  // Reads fall on decide edges and writes on issue edges, so the single port
  // never sees both in one cycle.
  assign data_enable  = (issue_edge & write_valid) | (decide_edge & s1_valid);
  assign data_write   = ~second_half;
  assign data_address = second_half ? {s1_set, way} : {write_set, write_way};

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_credits <= '0;
      miss_credits <= '0;
    end else begin
      resp_credits <= resp_credits + RESP_W'(resp_credit) - RESP_W'(decide_edge & respond);
      miss_credits <= miss_credits + MISS_W'(miss_credit) - MISS_W'(decide_edge & record);
    end
  end

endmodule
