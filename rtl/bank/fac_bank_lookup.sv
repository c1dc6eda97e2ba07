// -----------------------------------------------------------------------------
// fac_bank_lookup.sv : tag compare, victim choice and tag update
// -----------------------------------------------------------------------------

module fac_bank_lookup
  import fac_pkg::*;
(
  input  logic             [63:0] tag_word,
  input  logic                    op_fill,
  input  logic                    op_read_clear,
  input  logic        [TAG_W-1:0] op_tag,
  input  logic                    fill_way,
  input  logic                    resp_credit_ok,
  input  logic                    miss_credit_ok,
  input  logic                    token_ok,
  output logic                    hit,
  output logic                    miss,
  output logic                    way,
  output logic                    stall,
  output logic                    victim_dirty,
  output logic        [TAG_W-1:0] victim_tag,
  output logic             [63:0] new_word
);

  // ---------------------------------------------------------------------------
  // Tag word layout
  // ---------------------------------------------------------------------------

  // Each way holds {pending, dirty, valid, tag}. The LRU bit names the way to
  // evict next.
  localparam int WAY_W   = TAG_W + 3;
  localparam int VALID   = TAG_W;
  localparam int DIRTY   = TAG_W + 1;
  localparam int PENDING = TAG_W + 2;
  localparam int LRU     = WAYS * WAY_W;

  logic [WAYS-1:0]  valid;
  logic [WAYS-1:0]  dirty;
  logic [WAYS-1:0]  pending;
  logic [WAYS-1:0]  match;
  logic [TAG_W-1:0] tags [WAYS];
  logic             lru;
  logic             victim;
  logic             pending_hit;
  logic             read_clear_stall;
  logic             miss_stall;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < WAYS; index++) begin : g_way
    assign tags[index]    = tag_word[index*WAY_W +: TAG_W];
    assign valid[index]   = tag_word[index*WAY_W + VALID];
    assign dirty[index]   = tag_word[index*WAY_W + DIRTY];
    assign pending[index] = tag_word[index*WAY_W + PENDING];
    assign match[index]   = valid[index] & (tags[index] == op_tag);
  end

  assign lru         = tag_word[LRU];
  assign hit         = |match;
  assign miss        = ~op_fill & ~hit;
  assign pending_hit = |(match & pending);

  // ---------------------------------------------------------------------------
  // Victim and way
  // ---------------------------------------------------------------------------

  // a fill-pending way is never the victim
  assign victim       = pending[0] | (~pending[1] & lru);
  assign victim_dirty = valid[victim] & dirty[victim];
  assign victim_tag   = tags[victim];

  assign way = op_fill ? fill_way : (hit ? match[1] : victim);

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------

  assign read_clear_stall = op_read_clear & hit & (pending_hit | ~resp_credit_ok);
  assign miss_stall       = miss & ((&pending) | ~token_ok | ~miss_credit_ok);
  assign stall            = ~op_fill & (read_clear_stall | miss_stall);

  // ---------------------------------------------------------------------------
  // New tag word
  // ---------------------------------------------------------------------------

  always_comb begin
    new_word = '0;
    for (int index = 0; index < WAYS; index++) begin
      logic target;
      logic replace;
      target  = (way == index[0]);
      replace = miss & target;
      new_word[index*WAY_W +: TAG_W]  = replace ? op_tag : tags[index];
      new_word[index*WAY_W + VALID]   = valid[index] | replace;
      new_word[index*WAY_W + DIRTY]   = dirty[index] | (~op_fill & target);
      new_word[index*WAY_W + PENDING] = replace | (pending[index] & ~(op_fill & target));
    end
    new_word[LRU] = op_fill ? lru : ~way;
  end

endmodule
