// Edge check at each macro's clock pin, bound into the macro models so that it
// also runs on the netlists: with scan_en low, a macro's clock rises at a core
// clock edge exactly when its chip enable is high at that edge or was high at
// the edge before. It starts at the second core clock edge.
module macro_clock_check (
  input logic clk,
  input logic ce_in
);

  logic core_clk;
  logic scan_en;
  int   edges_seen;
  logic ce_at_last_edge;
  logic edge_due;
  logic edge_passed;

  assign core_clk = trumpeter_bpu_tb.clk;
  assign scan_en = trumpeter_bpu_tb.scan_en;

  initial begin
    edges_seen = 0;
    edge_passed = 1'b0;
  end

  always @(posedge core_clk) begin
    edge_due <= ce_in | ce_at_last_edge;
    ce_at_last_edge <= ce_in;
    if (edges_seen < 2) begin
      edges_seen <= edges_seen + 1;
    end
  end

  always @(posedge clk) begin
    edge_passed <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (edges_seen == 2 && scan_en === 1'b0 && !$isunknown(edge_due) && edge_passed !== edge_due) begin
      $error("macro clock check %m: the clock edge before %0t was %s against the chip enable",
             $time, edge_passed ? "passed" : "blocked");
    end
    edge_passed <= 1'b0;
  end

endmodule

bind fakeram_256x64 macro_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 macro_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
