// Recent-request filter: the last 32 requested lines, compared in parallel
module bpu_pf_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [41:0] lookup_line,
  output logic        lookup_hit,

  input  logic        insert_valid,
  input  logic [41:0] insert_line
);

  localparam int ENTRIES = 32;

  logic [4:0]         replace_pointer;
  logic [ENTRIES-1:0] match;

  // Oldest entry is replaced first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= '0;
    end else if (insert_valid) begin
      replace_pointer <= replace_pointer + 5'd1;
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic        entry_valid;
    logic [41:0] entry_line;

    assign entry_write = insert_valid & (replace_pointer == 5'(slot));

    // The gate is open during reset, so the valid bit takes its reset
    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= insert_line;
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= 1'b1;
      end
    end

    assign match[slot] = entry_valid & (entry_line == lookup_line);
  end

  assign lookup_hit = |match;

endmodule
