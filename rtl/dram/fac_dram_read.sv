// -----------------------------------------------------------------------------
// fac_dram_read.sv : DFI read data capture and outstanding reads
// -----------------------------------------------------------------------------

module fac_dram_read
  import fac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read_sent,
  input  logic [4:0]            sent_slot,
  output logic                  dfi_rddata_en,
  input  logic                  dfi_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi_rddata,
  output logic                  fill_write,
  output logic [4:0]            fill_write_slot,
  output logic [LINE_W-1:0]     fill_write_data,
  output logic                  fill_ready,
  output logic [4:0]            fill_slot,
  input  logic                  fill_pop
);

  localparam int LAG     = DFI_RDDATA_LAG;
  localparam int DEPTH   = BANKS * TOKENS;
  localparam int INDEX_W = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Read data enable
  // ---------------------------------------------------------------------------

  logic [LAG:1] read_age_q;
  logic [LAG:0] read_age;

  assign read_age = {read_age_q, read_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_age_q    <= '0;
      dfi_rddata_en <= 1'b0;
    end else begin
      read_age_q    <= read_age[LAG-1:0];
      dfi_rddata_en <= read_age[LAG-1] | read_age[LAG];
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding reads
  // ---------------------------------------------------------------------------

  // One slot list with three pointers: reads sent, reads whose data is in
  // the fill buffer, and fills sent. Every slot is a token outstanding in a
  // bank, so the list never holds more than DEPTH entries.
  logic [INDEX_W:0]          sent_pointer;
  logic [INDEX_W:0]          data_pointer;
  logic [INDEX_W:0]          fill_pointer;
  logic [DEPTH-1:0][4:0]     slot_list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_pointer <= '0;
      data_pointer <= '0;
      fill_pointer <= '0;
      slot_list    <= '0;
    end else begin
      if (read_sent) begin
        sent_pointer <= sent_pointer + (INDEX_W+1)'(1);
        slot_list[sent_pointer[INDEX_W-1:0]] <= sent_slot;
      end
      if (fill_write) begin
        data_pointer <= data_pointer + (INDEX_W+1)'(1);
      end
      if (fill_pop) begin
        fill_pointer <= fill_pointer + (INDEX_W+1)'(1);
      end
    end
  end

  assign fill_ready      = (data_pointer != fill_pointer);
  assign fill_slot       = slot_list[fill_pointer[INDEX_W-1:0]];
  assign fill_write_slot = slot_list[data_pointer[INDEX_W-1:0]];

  // ---------------------------------------------------------------------------
  // Read data beats
  // ---------------------------------------------------------------------------

  logic                  beat_valid;
  logic [DFI_DATA_W-1:0] beat_data;
  logic                  beat_accept;
  logic                  second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
    end else begin
      beat_valid <= dfi_rddata_valid;
      beat_data  <= dfi_rddata;
    end
  end

  // Beats with no read outstanding are dropped. They can only be left over
  // from reads sent before a reset.
  assign beat_accept = beat_valid & (sent_pointer != data_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (beat_accept) begin
      second_beat <= !second_beat;
    end
  end

  // The first beat is held, and the second is written with it straight from
  // its port register.
  logic                  low_load;
  logic                  low_clk;
  logic [DFI_DATA_W-1:0] low_beat;

  assign low_load = beat_accept & !second_beat;

  fac_clock_gate u_gate_low (
    .clk       (clk),
    .enable    (low_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      low_beat <= '0;
    end else begin
      low_beat <= beat_data;
    end
  end

  assign fill_write      = beat_accept & second_beat;
  assign fill_write_data = {beat_data, low_beat};

endmodule
