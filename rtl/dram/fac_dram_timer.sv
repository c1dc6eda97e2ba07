// -----------------------------------------------------------------------------
// fac_dram_timer.sv : command spacing counter with registered ready
// -----------------------------------------------------------------------------

module fac_dram_timer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] interval,
  output logic             ready
);

  logic [WIDTH-1:0] count;

  // A load of N keeps ready low for the next N-1 cycles, so the next command
  // can follow N cycles after the one that loaded the timer. The flag is
  // worked out one cycle ahead to keep the scheduler's inputs at registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b1;
    end else if (load) begin
      count <= interval;
      ready <= (interval <= WIDTH'(1));
    end else begin
      if (count != '0) begin
        count <= count - WIDTH'(1);
      end
      ready <= (count <= WIDTH'(2));
    end
  end

endmodule
