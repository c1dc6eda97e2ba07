// -----------------------------------------------------------------------------
// fac_dram_evict.sv : eviction buffer and DFI write data
// -----------------------------------------------------------------------------

module fac_dram_evict
  import fac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  evict_write,
  input  logic [4:0]            evict_slot,
  input  logic [LINE_W-1:0]     evict_data,
  input  logic                  write_sent,
  input  logic [4:0]            sent_slot,
  output logic                  write_data_busy,
  output logic                  arbiter_block,
  output logic                  dfi_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi_wrdata
);

  localparam int LAG = DFI_WRDATA_LAG;

  // ---------------------------------------------------------------------------
  // Write command age
  // ---------------------------------------------------------------------------

  // write_age[n] is set n cycles after the write command was on dfi_cmd
  logic [LAG:1] write_age_q;
  logic [LAG:0] write_age;

  assign write_age = {write_age_q, write_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_age_q <= '0;
    end else begin
      write_age_q <= write_age[LAG-1:0];
    end
  end

  assign write_data_busy = |write_age;

  // ---------------------------------------------------------------------------
  // Eviction buffer
  // ---------------------------------------------------------------------------

  // The buffer is read two cycles before the first beat leaves, and its
  // output must then hold for the second beat, so the arbiter may not write
  // it in either cycle. This needs a write data lag of at least 2.
  logic                sram_read;
  logic [5:0]          sram_address;
  logic [LINE_W-1:0]   read_data;

  assign sram_read     = write_age[LAG-2];
  assign arbiter_block = write_age[LAG-2] | write_age[LAG-1];
  assign sram_address  = sram_read ? {1'b0, sent_slot} : {1'b0, evict_slot};

  fac_sram_64x256 u_buffer (
    .clk        (clk),
    .enable     (evict_write | sram_read),
    .write      (evict_write),
    .address    (sram_address),
    .write_data (evict_data),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // DFI write data
  // ---------------------------------------------------------------------------

  logic wrdata_load;
  logic wrdata_clk;

  assign wrdata_load = write_age[LAG-1] | write_age[LAG];

  fac_clock_gate u_gate_wrdata (
    .clk       (clk),
    .enable    (wrdata_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    if (!rst_n) begin
      dfi_wrdata <= '0;
    end else if (write_age[LAG]) begin
      dfi_wrdata <= read_data[LINE_W-1:DFI_DATA_W];
    end else begin
      dfi_wrdata <= read_data[DFI_DATA_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= wrdata_load;
    end
  end

endmodule
