// Fetch target queue. Predicted blocks are written in order into DEPTH flop
// entries, each behind its own clock gate, and move one per cycle into an
// output register at the east edge. The scanner reads entries through two more
// ports, and a slot is written again only after fetch has taken its block and
// the scanner no longer holds it for a probe reply.
module bpu_ftq
  import bpu_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // predictor
  input  logic         ftq_wr_valid,
  input  queue_entry_t ftq_wr_entry,
  output logic [5:0]   ftq_free,
  input  logic         ftq_flush,

  // fetch
  output logic         fetch_q_valid,
  input  logic         fetch_q_ready,
  output logic [111:0] fetch_q_data,

  // scanner
  output logic         queue_take,
  output logic [5:0]   queue_live,
  output logic         queue_out_valid,
  output logic [4:0]   queue_restart,
  input  logic [4:0]   probe_index,
  output logic [41:0]  probe_line,
  input  logic [4:0]   miss_index,
  output logic [41:0]  miss_line,
  input  logic         hold_valid,
  input  logic [4:0]   hold_index
);

  // A lap bit tells a full queue from an empty one
  typedef struct packed {
    logic       lap;
    logic [4:0] index;
  } pointer_t;

  function automatic pointer_t advance(pointer_t pointer);
    pointer_t result;
    result.lap = pointer.lap;
    result.index = pointer.index + 5'd1;
    if (pointer.index == 5'(DEPTH - 1)) begin
      result.lap = ~pointer.lap;
      result.index = '0;
    end
    return result;
  endfunction

  function automatic logic [5:0] distance(pointer_t from, pointer_t to);
    logic [5:0] difference;
    difference = {1'b0, to.index} - {1'b0, from.index};
    if (from.lap != to.lap) begin
      difference = difference + 6'(DEPTH);
    end
    return difference;
  endfunction

  pointer_t     write_pointer;
  pointer_t     read_pointer;
  pointer_t     take_pointer;
  pointer_t     reclaim_pointer;
  logic         out_valid;
  queue_entry_t out_entry;
  logic [5:0]   live_count;
  logic [5:0]   free_count;
  queue_entry_t entries [DEPTH];

  // Transfers of this cycle
  logic take;
  logic stored;
  logic out_open;
  logic write;
  logic load_out;

  assign take = out_valid & fetch_q_ready;
  assign stored = read_pointer != write_pointer;
  assign out_open = !out_valid | fetch_q_ready;
  assign write = ftq_wr_valid & !ftq_flush;
  assign load_out = out_open & (stored | write) & !ftq_flush;

  // A flush drops every entry behind the output register
  pointer_t write_next;

  always_comb begin
    write_next = write_pointer;
    if (ftq_flush) begin
      write_next = read_pointer;
    end else if (write) begin
      write_next = advance(write_pointer);
    end
  end

  // Reclaim taken slots up to the oldest one held for a probe reply
  pointer_t   hold_pointer;
  logic [5:0] hold_offset;
  logic [5:0] taken_count;
  logic       hold_taken;
  pointer_t   reclaim_next;

  always_comb begin
    hold_pointer.index = hold_index;
    hold_pointer.lap = reclaim_pointer.lap;
    if (hold_index < reclaim_pointer.index) begin
      hold_pointer.lap = ~reclaim_pointer.lap;
    end
    hold_offset = distance(reclaim_pointer, hold_pointer);
    taken_count = distance(reclaim_pointer, take_pointer);
    hold_taken = hold_valid & (hold_offset < taken_count);
    reclaim_next = hold_taken ? hold_pointer : take_pointer;
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      take_pointer <= '0;
      reclaim_pointer <= '0;
      out_valid <= 1'b0;
      live_count <= '0;
      free_count <= 6'(DEPTH);
    end else begin
      write_pointer <= write_next;
      if (load_out) begin
        read_pointer <= advance(read_pointer);
      end
      if (take) begin
        take_pointer <= advance(take_pointer);
      end
      reclaim_pointer <= reclaim_next;
      out_valid <= load_out | (out_valid & !fetch_q_ready);
      if (ftq_flush) begin
        live_count <= {5'd0, out_valid & !fetch_q_ready};
      end else begin
        live_count <= live_count + 6'(write) - 6'(take);
      end
      // Counted from the reclaim pointer of this cycle, so a freed slot shows one cycle late
      free_count <= 6'(DEPTH) - distance(reclaim_pointer, write_next);
    end
  end

  // Entry storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    queue_entry_t entry;

    assign entry_write = write & (write_pointer.index == 5'(slot));

    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= ftq_wr_entry;
    end

    assign entries[slot] = entry;
  end

  // Read ports
  queue_entry_t head_entry;

  always_comb begin
    head_entry = '0;
    probe_line = '0;
    miss_line = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_pointer.index == 5'(slot)) begin
        head_entry = entries[slot];
      end
      if (probe_index == 5'(slot)) begin
        probe_line = entries[slot].line;
      end
      if (miss_index == 5'(slot)) begin
        miss_line = entries[slot].line;
      end
    end
  end

  // Output register, loaded from the head entry or straight from the write
  logic out_clk;

  bpu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (stored) begin
      out_entry <= head_entry;
    end else begin
      out_entry <= ftq_wr_entry;
    end
  end

  assign fetch_q_valid = out_valid;
  assign fetch_q_data = out_entry;
  assign ftq_free = free_count;

  // Scanner side
  assign queue_take = take;
  assign queue_live = live_count;
  assign queue_out_valid = out_valid;
  assign queue_restart = read_pointer.index;

endmodule
