// Return stack: 16 entries in a circle, repaired by its pointer alone.
// The pointer moves in the cycle of the push or pop. The pushed return address
// is written one cycle later. It is formed from the slot's 4-bit increment and
// the next line, which the caller has already computed, so no wide adder
// follows the late taken-slot select.
// No return can read the top in that cycle, because a call is always taken.
// An entry not written since reset reads as zero, so that a return at an
// empty stack gives a known target.
module bpu_ras
  import bpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [LINE_W-1:0]    push_line,
  input  logic [SLOT_W-1:0]    push_slot,
  input  logic [LINE_W-1:0]    push_next_line,
  input  logic                 pop,
  input  logic                 repair,
  input  logic [RAS_PTR_W-1:0] repair_pointer,
  output logic [RAS_PTR_W-1:0] pointer,
  output logic [PC_W-1:0]      top
);

  logic [PC_W-1:0] entry [RAS_DEPTH];
  logic [RAS_DEPTH-1:0] entry_clk;
  logic [RAS_DEPTH-1:0] entry_valid;

  logic write_valid;
  logic [RAS_PTR_W-1:0] write_index;
  logic [PC_W-1:0] return_address;

  // Pointer to the top entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (repair) begin
      pointer <= repair_pointer;
    end else if (push) begin
      pointer <= pointer + 1'b1;
    end else if (pop) begin
      pointer <= pointer - 1'b1;
    end
  end

  // Pending write of the pushed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push & !repair;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_index <= pointer + 1'b1;
      if (&push_slot) begin
        return_address <= {push_next_line, 4'd0};
      end else begin
        return_address <= {push_line, push_slot + 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (write_valid) begin
      entry_valid[write_index] <= 1'b1;
    end
  end

  // Entries
  for (genvar i = 0; i < RAS_DEPTH; i++) begin : g_entry
    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_index == RAS_PTR_W'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [PC_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= return_address;
    end

    assign entry[i] = stored;
  end

  assign top = entry_valid[pointer] ? entry[pointer] : '0;

endmodule
