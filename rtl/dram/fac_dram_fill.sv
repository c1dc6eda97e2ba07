// -----------------------------------------------------------------------------
// fac_dram_fill.sv : fill buffer and fill sender
// -----------------------------------------------------------------------------

module fac_dram_fill
  import fac_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         fill_write,
  input  logic [4:0]                   fill_write_slot,
  input  logic [LINE_W-1:0]            fill_write_data,
  input  logic                         fill_ready,
  input  logic [4:0]                   fill_slot,
  output logic                         fill_pop,
  output logic [BANKS-1:0]             fill_valid,
  output logic [BANKS-1:0][BEAT_W-1:0] fill_data
);

  localparam int HALF_W = LINE_W / 2;

  // ---------------------------------------------------------------------------
  // Fill buffer
  // ---------------------------------------------------------------------------

  // Read data cannot wait, so its write wins the single port. A fill reads
  // the buffer in any other cycle and takes its upper half into a register,
  // which leaves the buffer free again in the next cycle.
  logic              send_first;
  logic              send_second;
  logic              fill_read;
  logic [5:0]        sram_address;
  logic [LINE_W-1:0] read_data;

  assign fill_read    = fill_ready & !fill_write & !send_first;
  assign fill_pop     = fill_read;
  assign sram_address = fill_write ? {1'b0, fill_write_slot} : {1'b0, fill_slot};

  fac_sram_64x256 u_buffer (
    .clk        (clk),
    .enable     (fill_write | fill_read),
    .write      (fill_write),
    .address    (sram_address),
    .write_data (fill_write_data),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------------

  logic [4:0] send_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_first  <= 1'b0;
      send_second <= 1'b0;
      send_slot   <= '0;
    end else begin
      send_first  <= fill_read;
      send_second <= send_first;
      if (fill_read) begin
        send_slot <= fill_slot;
      end
    end
  end

  logic              upper_clk;
  logic [HALF_W-1:0] upper_half;

  fac_clock_gate u_gate_upper (
    .clk       (clk),
    .enable    (send_first | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      upper_half <= '0;
    end else begin
      upper_half <= read_data[LINE_W-1:HALF_W];
    end
  end

  // beat 0 carries the token in header bits [2:0]
  logic [BEAT_W-1:0] beat;

  assign beat = send_second ? {16'b0, upper_half} : {13'b0, send_slot[TOKEN_W-1:0], read_data[HALF_W-1:0]};

  // ---------------------------------------------------------------------------
  // Fill ports
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    logic              port_load;
    logic              port_clk;
    logic [BEAT_W-1:0] data_q;

    assign port_load = (send_first | send_second) & (send_slot[4:3] == 2'(bank));

    fac_clock_gate u_gate_port (
      .clk       (clk),
      .enable    (port_load | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= beat;
      end
    end

    assign fill_data[bank] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[bank] <= 1'b0;
      end else begin
        fill_valid[bank] <= port_load;
      end
    end
  end

endmodule
