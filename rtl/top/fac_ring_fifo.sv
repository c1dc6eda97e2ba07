// -----------------------------------------------------------------------------
// fac_ring_fifo.sv : class input buffer with gated entries
// -----------------------------------------------------------------------------

module fac_ring_fifo #(
  parameter int DEPTH  = 6,
  parameter int WIDTH  = 288,
  parameter int SIDE_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic [SIDE_W-1:0] push_side,
  input  logic              pop,

  output logic              nonempty,
  output logic [SIDE_W-1:0] head_side,
  output logic [WIDTH-1:0]  head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]              write_pointer;
  logic [DEPTH-1:0]              read_pointer;
  logic [COUNT_W-1:0]            count;
  logic [COUNT_W-1:0]            count_next;
  logic                          nonempty_q;
  logic [DEPTH-1:0]              entry_enable;
  logic [DEPTH-1:0]              entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0]   entry_data;
  logic [DEPTH-1:0][SIDE_W-1:0]  entry_side;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + COUNT_W'(1);
    end
    if (pop && !push) begin
      count_next = count - COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= '0;
      nonempty_q    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count      <= count_next;
      nonempty_q <= count_next != '0;
    end
  end

  assign nonempty = nonempty_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry has its own clock gate instead of a hold multiplexer. The gate
  // is held open during reset so that the synchronous clear takes effect.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_enable[index] = (push && write_pointer[index]) || !rst_n;

    fac_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [WIDTH-1:0]   data_q;
    logic [SIDE_W-1:0]  side_q;

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n) begin
        data_q <= '0;
        side_q <= '0;
      end else begin
        data_q <= push_data;
        side_q <= push_side;
      end
    end

    assign entry_data[index] = data_q;
    assign entry_side[index] = side_q;
  end

  // ---------------------------------------------------------------------------
  // Head, one AND-OR level
  // ---------------------------------------------------------------------------

  always_comb begin
    head_data = '0;
    head_side = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (entry_data[index] & {WIDTH{read_pointer[index]}});
      head_side = head_side | (entry_side[index] & {SIDE_W{read_pointer[index]}});
    end
  end

endmodule
