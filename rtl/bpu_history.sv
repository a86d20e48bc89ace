// Speculative global history, shifted at P2 and repaired from the redirect
module bpu_history
  import bpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              repair,
  input  logic [HIST_W-1:0] repair_history,
  input  logic              shift,
  input  logic              shift_in,
  output logic [HIST_W-1:0] history
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (repair) begin
      history <= repair_history;
    end else if (shift) begin
      history <= {history[HIST_W-2:0], shift_in};
    end
  end

endmodule
