// Access counts of each SRAM macro over a bench run, bound into the macro models
module macro_access (
  input logic core_clk,
  input logic macro_clk,
  input logic ce,
  input logic we
);

  longint cycles = 0;
  longint unknown = 0;
  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint trailing = 0;
  longint edges = 0;
  longint unknown_edges = 0;
  longint accesses = 0;
  logic ce_before = 1'b0;

  // Sampled at the core clock's edge, as the macro samples its pins
  always @(posedge core_clk) begin
    cycles++;
    if (ce !== 1'b0 && ce !== 1'b1) begin
      unknown++;
    end
    if (ce === 1'b1) begin
      enabled++;
      if (we === 1'b1) begin
        writes++;
      end else if (we === 1'b0) begin
        reads++;
      end
    end
    if (ce === 1'b1 || ce_before === 1'b1) begin
      trailing++;
    end
    ce_before = ce;
  end

  // Edges at the macro's own clock pin, and the accesses it takes there. A
  // gate whose flop is not reset yet drives an X at the first clock edge. That
  // rise to X is counted apart, since in silicon the gate either passes or
  // blocks that one edge.
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      edges++;
      if (ce === 1'b1) begin
        accesses++;
      end
    end else begin
      unknown_edges++;
    end
  end

  final begin
    $display("MACRO-ACCESS %m cycles %0d unknown %0d enabled %0d reads %0d writes %0d trailing %0d edges %0d unknown_edges %0d accesses %0d",
             cycles, unknown, enabled, reads, writes, trailing, edges, unknown_edges, accesses);
  end

endmodule

// The core clock is taken from the block's port, above any macro clock gate
bind fakeram_256x64 macro_access u_access (
  .core_clk  (trumpeter_bpu.clk),
  .macro_clk (clk),
  .ce        (ce_in),
  .we        (we_in)
);

bind fakeram_256x128 macro_access u_access (
  .core_clk  (trumpeter_bpu.clk),
  .macro_clk (clk),
  .ce        (ce_in),
  .we        (we_in)
);
