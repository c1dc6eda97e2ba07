// -----------------------------------------------------------------------------
// fac_bank_tokens.sv : miss token table and allocation
// -----------------------------------------------------------------------------

module fac_bank_tokens
  import fac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               allocate,
  input  logic   [SET_W-1:0] allocate_set,
  input  logic               allocate_way,
  input  logic               free,
  input  logic [TOKEN_W-1:0] free_token,
  input  logic [TOKEN_W-1:0] lookup_token,
  output logic   [SET_W-1:0] lookup_set,
  output logic               lookup_way,
  output logic [TOKEN_W-1:0] next_token,
  output logic               any_free
);

  logic [TOKENS-1:0] busy;
  logic  [SET_W-1:0] sets [TOKENS];
  logic [TOKENS-1:0] ways;

  // ---------------------------------------------------------------------------
  // Lowest free token
  // ---------------------------------------------------------------------------

  always_comb begin
    next_token = '0;
    for (int index = TOKENS - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        next_token = TOKEN_W'(index);
      end
    end
  end

  assign any_free = ~&busy;

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < TOKENS; index++) begin : g_token
    logic take;
    logic give;

    assign take = allocate & (next_token == TOKEN_W'(index));
    assign give = free & (free_token == TOKEN_W'(index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[index] <= 1'b0;
        sets[index] <= '0;
        ways[index] <= 1'b0;
      end else if (take) begin
        busy[index] <= 1'b1;
        sets[index] <= allocate_set;
        ways[index] <= allocate_way;
      end else if (give) begin
        busy[index] <= 1'b0;
      end
    end
  end

  assign lookup_set = sets[lookup_token];
  assign lookup_way = ways[lookup_token];

endmodule
