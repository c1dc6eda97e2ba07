// -----------------------------------------------------------------------------
// reset_x_watch.sv : counts unknown samples of one output
// -----------------------------------------------------------------------------

module reset_x_watch #(
  parameter     NAME    = "",
  parameter     KIND    = "control",
  parameter int WIDTH   = 1
) (
  input logic             clock,
  input logic             checking,
  input logic [WIDTH-1:0] value
);

  int unsigned samples = 0;
  int unsigned unknown = 0;
  realtime     first   = 0.0;

  // sampled mid-cycle, away from the registers' edge
  always @(negedge clock) begin
    if (checking) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first = $realtime;
        end
        unknown++;
      end
    end
  end

  final begin
    if (unknown == 0) begin
      $display("RESET %-7s %-28s %0d samples, none unknown", KIND, NAME, samples);
    end else begin
      $display("RESET %-7s %-28s %0d samples, %0d unknown, first at %0.3f ns", KIND, NAME, samples,
               unknown, first);
    end
  end

endmodule
