// -----------------------------------------------------------------------------
// fac_dram_queue.sv : in-order miss record queue
// -----------------------------------------------------------------------------

module fac_dram_queue
  import fac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_bank,
  input  logic [31:1] push_header,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_bank,
  output logic [31:1] head_header
);

  // A bank has at most TOKENS misses outstanding, and a record holds its
  // token from staging until its fill, so the queue never overflows.
  localparam int DEPTH   = BANKS * TOKENS;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W:0] write_pointer;
  logic [INDEX_W:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + (INDEX_W+1)'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + (INDEX_W+1)'(1);
      end
    end
  end

  assign head_valid = (write_pointer != read_pointer);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][1:0]  entry_bank;
  logic [DEPTH-1:0][31:1] entry_header;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [1:0]  bank_q;
    logic [31:1] header_q;

    assign load = push & (write_pointer[INDEX_W-1:0] == INDEX_W'(entry));

    fac_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        bank_q   <= '0;
        header_q <= '0;
      end else begin
        bank_q   <= push_bank;
        header_q <= push_header;
      end
    end

    assign entry_bank[entry]   = bank_q;
    assign entry_header[entry] = header_q;
  end

  assign head_bank   = entry_bank[read_pointer[INDEX_W-1:0]];
  assign head_header = entry_header[read_pointer[INDEX_W-1:0]];

endmodule
