// -----------------------------------------------------------------------------
// fac_ring_eject.sv : eject buffer and beat sender for one bank
// -----------------------------------------------------------------------------

module fac_ring_eject
  import fac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // from the local buffer, push one cycle after reserve
  input  logic               reserve,
  input  logic               push,
  input  logic [FLIT_W-1:0]  push_data,
  output logic               not_full,

  // bank link
  output logic               eject_valid,
  output logic [BEAT_W-1:0]  eject_data,
  input  logic               eject_credit
);

  localparam int COUNT_W   = $clog2(EJECT_DEPTH + 1);
  localparam int CREDIT_W  = $clog2(INGRESS_DEPTH + 1);
  localparam int HALF_HDR  = HEADER_W / 2;
  localparam int HALF_LINE = LINE_W / 2;

  logic [EJECT_DEPTH-1:0]              write_pointer;
  logic [EJECT_DEPTH-1:0]              read_pointer;
  logic [COUNT_W-1:0]                  count;
  logic [COUNT_W-1:0]                  count_next;
  logic                                nonempty_q;
  logic                                not_full_q;
  logic                                second_beat_q;
  logic                                credit_pulse_q;
  logic [CREDIT_W-1:0]                 credits;
  logic                                credit_available;
  logic                                send_first;
  logic                                pop;
  logic [EJECT_DEPTH-1:0]              entry_enable;
  logic [EJECT_DEPTH-1:0]              entry_clk;
  logic [EJECT_DEPTH-1:0][FLIT_W-1:0]  entry_data;
  logic                                beat_valid_q;
  logic [BEAT_W-1:0]                   beat_data_q;
  logic [BEAT_W-1:0]                   beat_data_next;

  // ---------------------------------------------------------------------------
  // Bank credits
  // ---------------------------------------------------------------------------

  // The credit pin is registered first because it arrives across the channel.
  assign credit_available = (credits != '0) || credit_pulse_q;
  assign send_first       = nonempty_q && !second_beat_q && credit_available;
  assign pop              = second_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse_q <= 1'b0;
      credits        <= '0;
    end else begin
      credit_pulse_q <= eject_credit;
      credits        <= credits + CREDIT_W'(credit_pulse_q) - CREDIT_W'(send_first);
    end
  end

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

  // A reserved flit sits in the ring stop's eject register for a cycle
  // before it is pushed, so it is counted against the depth from then on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= EJECT_DEPTH'(1);
      read_pointer  <= EJECT_DEPTH'(1);
      count         <= '0;
      nonempty_q    <= 1'b0;
      not_full_q    <= 1'b1;
      second_beat_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[EJECT_DEPTH-2:0], write_pointer[EJECT_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[EJECT_DEPTH-2:0], read_pointer[EJECT_DEPTH-1]};
      end
      count         <= count_next;
      nonempty_q    <= count_next != '0;
      not_full_q    <= count_next + COUNT_W'(reserve) != COUNT_W'(EJECT_DEPTH);
      second_beat_q <= send_first;
    end
  end

  assign not_full = not_full_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Gated entries, held open during reset for the synchronous clear
  for (genvar index = 0; index < EJECT_DEPTH; index++) begin : g_entry
    assign entry_enable[index] = (push && write_pointer[index]) || !rst_n;

    fac_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [FLIT_W-1:0] data_q;

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= push_data;
      end
    end

    assign entry_data[index] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  // beat 0 is header[15:0] and lanes 0 to 3, beat 1 header[31:16] and lanes 4 to 7
  always_comb begin
    beat_data_next = '0;
    for (int index = 0; index < EJECT_DEPTH; index++) begin
      beat_data_next = beat_data_next
                     | ({entry_data[index][LINE_W +: HALF_HDR], entry_data[index][0 +: HALF_LINE]}
                        & {BEAT_W{read_pointer[index] && send_first}})
                     | ({entry_data[index][LINE_W+HALF_HDR +: HALF_HDR], entry_data[index][HALF_LINE +: HALF_LINE]}
                        & {BEAT_W{read_pointer[index] && second_beat_q}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_data_q  <= '0;
    end else begin
      beat_valid_q <= send_first || second_beat_q;
      beat_data_q  <= beat_data_next;
    end
  end

  assign eject_valid = beat_valid_q;
  assign eject_data  = beat_data_q;

endmodule
