// -----------------------------------------------------------------------------
// fac_dram_stage.sv : miss record staging for one bank
// -----------------------------------------------------------------------------

module fac_dram_stage
  import fac_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              miss_valid,
  input  logic [BEAT_W-1:0] miss_data,
  input  logic              pop,
  output logic              record_valid,
  output logic [31:1]       record_header,
  output logic [LINE_W-1:0] record_data
);

  localparam int ENTRIES = MISS_CREDITS;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int HALF_W  = LINE_W / 2;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic              beat_valid;
  logic [BEAT_W-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
    end else begin
      beat_valid <= miss_valid;
      beat_data  <= miss_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry pointers
  // ---------------------------------------------------------------------------

  logic               second_beat;
  logic               record_done;
  logic [INDEX_W-1:0] write_entry;
  logic [INDEX_W-1:0] read_entry;
  logic [INDEX_W:0]   count;

  assign record_done = beat_valid & second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      write_entry <= '0;
      read_entry  <= '0;
      count       <= '0;
    end else begin
      if (beat_valid) begin
        second_beat <= !second_beat;
      end
      if (record_done) begin
        write_entry <= (write_entry == INDEX_W'(ENTRIES-1)) ? '0 : write_entry + INDEX_W'(1);
      end
      if (pop) begin
        read_entry <= (read_entry == INDEX_W'(ENTRIES-1)) ? '0 : read_entry + INDEX_W'(1);
      end
      count <= count + (INDEX_W+1)'(record_done) - (INDEX_W+1)'(pop);
    end
  end

  assign record_valid = (count != '0);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each half is written by its own beat through its own clock gate. A credit
  // is returned only once an entry has left, so the entry that a new record
  // fills is always free.
  logic [ENTRIES-1:0][15:1]       header_low;
  logic [ENTRIES-1:0][31:16]      header_high;
  logic [ENTRIES-1:0][HALF_W-1:0] data_low;
  logic [ENTRIES-1:0][HALF_W-1:0] data_high;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic load_low;
    logic load_high;
    logic clk_low;
    logic clk_high;
    logic [15:1]       header_low_q;
    logic [31:16]      header_high_q;
    logic [HALF_W-1:0] data_low_q;
    logic [HALF_W-1:0] data_high_q;

    assign load_low  = beat_valid & !second_beat & (write_entry == INDEX_W'(entry));
    assign load_high = beat_valid &  second_beat & (write_entry == INDEX_W'(entry));

    fac_clock_gate u_gate_low (
      .clk       (clk),
      .enable    (load_low | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_low)
    );

    fac_clock_gate u_gate_high (
      .clk       (clk),
      .enable    (load_high | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_high)
    );

    always_ff @(posedge clk_low) begin
      if (!rst_n) begin
        header_low_q <= '0;
        data_low_q   <= '0;
      end else begin
        header_low_q <= beat_data[BEAT_W-1:HALF_W+1];
        data_low_q   <= beat_data[HALF_W-1:0];
      end
    end

    always_ff @(posedge clk_high) begin
      if (!rst_n) begin
        header_high_q <= '0;
        data_high_q   <= '0;
      end else begin
        header_high_q <= beat_data[BEAT_W-1:HALF_W];
        data_high_q   <= beat_data[HALF_W-1:0];
      end
    end

    assign header_low[entry]  = header_low_q;
    assign header_high[entry] = header_high_q;
    assign data_low[entry]    = data_low_q;
    assign data_high[entry]   = data_high_q;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign record_header = {header_high[read_entry], header_low[read_entry]};
  assign record_data   = {data_high[read_entry], data_low[read_entry]};

endmodule
