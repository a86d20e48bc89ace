// L2 BTB lookup of a block that missed in L1, in four stages.
// L2a sends the row to the eight L2 macros, L2b keeps the half row of the
// block's set from each way in capture flops, L2c compares the eight tags and
// predicts the block from the entries that will refill L1, and L2d writes the
// queue, resumes the lookup and refills L1. A result whose block was flushed
// by a redirect still refills L1 but is neither queued nor resumed.
module bpu_l2_lookup
  import bpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 kill,

  // Missed block from P2
  input  logic                 start,
  input  logic [PC_W-1:0]      start_address,
  input  logic                 start_first,
  input  logic                 start_refill,
  input  logic [3:0][1:0]      start_counters,

  // L2 macros through the arbiter
  output logic                 l2_req,
  output logic [7:0]           l2_row,
  input  logic                 l2_grant,
  input  logic [7:0][127:0]    l2_rdata,

  // L2c result into the prediction register
  output logic                 entry_valid,
  output queue_entry_t         entry,

  // L2d resume
  output logic                 resume_valid,
  output logic [PC_W-1:0]      resume_address,
  output logic                 resume_use_ras,
  output logic                 resume_push,
  output logic                 resume_pop,
  output logic [LINE_W-1:0]    resume_line,
  output logic [SLOT_W-1:0]    resume_slot,
  output logic [LINE_W-1:0]    resume_next_line,
  output logic                 resume_shift,
  output logic                 resume_shift_in,

  // L2d refill of L1
  output logic [3:0]           refill_valid,
  output logic [7:0]           refill_set,
  output btb_entry_t [3:0]     refill_entry
);

  // Block context, carried along the stages
  typedef struct packed {
    logic [PC_W-1:0] address;
    logic first;
    logic refill;
    logic [3:0][1:0] counters;
  } context_t;

  context_t start_context;

  assign start_context.address = start_address;
  assign start_context.first = start_first;
  assign start_context.refill = start_refill;
  assign start_context.counters = start_counters;

  // L2a: row to the macros
  logic a_valid;
  logic a_live;
  context_t a_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_live <= 1'b0;
    end else if (start) begin
      a_valid <= 1'b1;
      a_live <= 1'b1;
    end else begin
      a_valid <= a_valid & !l2_grant;
      a_live <= a_live & !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_context <= start_context;
    end
  end

  // Row line[8:1], half line[0]
  assign l2_req = a_valid;
  assign l2_row = a_context.address[12:5];

  // L2b: half-row select and capture
  logic b_valid;
  logic b_live;
  context_t b_context;
  logic [7:0] capture_clk;
  btb_entry_t [7:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_live <= 1'b0;
    end else begin
      b_valid <= a_valid & l2_grant;
      b_live <= a_valid & l2_grant & a_live & !kill;
    end
  end

  always_ff @(posedge clk) begin
    b_context <= a_context;
  end

  for (genvar j = 0; j < 8; j++) begin : g_capture
    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (b_valid),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[j])
    );

    btb_entry_t stored;

    always_ff @(posedge capture_clk[j]) begin
      stored <= b_context.address[4] ? l2_rdata[j][127:64] : l2_rdata[j][63:0];
    end

    assign captured[j] = stored;
  end

  // L2c: compare, refill choice and prediction
  logic c_valid;
  logic c_live;
  context_t c_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_live <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_live <= b_live & !kill;
    end
  end

  always_ff @(posedge clk) begin
    c_context <= b_context;
  end

  logic [LINE_W-1:0] c_line;
  logic [7:0] way_hit;
  logic l2_hit;
  logic [15:0] slot_mask;

  assign c_line = c_context.address[PC_W-1:SLOT_W];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      way_hit[j] = captured[j].valid & (captured[j].tag == c_line[21:9]);
    end
  end

  assign l2_hit = |way_hit;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_mask[i] = i >= int'(c_context.address[SLOT_W-1:0]);
    end
  end

  // L1 way k takes L2 way k when it hits, else L2 way k + 4
  btb_entry_t [3:0] pick;
  logic [3:0] pick_valid;
  logic [3:0] pick_branch;
  logic [3:0] pick_taken;
  logic [3:0] pick_conditional;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick[k] = way_hit[k] ? captured[k] : captured[k + 4];
      pick_valid[k] = way_hit[k] | way_hit[k + 4];
      pick_branch[k] = pick_valid[k] & (pick[k].kind != BR_NONE) & (pick[k].kind <= BR_RETURN) & slot_mask[{pick[k].slot[3:2], 2'(k)}];
      pick_conditional[k] = pick_branch[k] & (pick[k].kind == BR_COND);
      pick_taken[k] = pick_branch[k] & ((pick[k].kind != BR_COND) | c_context.counters[k][1]);
    end
  end

  // First taken branch, as in L1
  logic [3:0] first;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first[k] = pick_taken[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && pick_taken[j] && ({pick[j].slot[3:2], 2'(j)} < {pick[k].slot[3:2], 2'(k)})) begin
          first[k] = 1'b0;
        end
      end
    end
  end

  logic taken;
  logic [SLOT_W-1:0] taken_slot;
  logic [2:0] taken_kind;
  logic [TARGET_W-1:0] taken_target;

  always_comb begin
    taken_slot = '0;
    taken_kind = '0;
    taken_target = '0;
    for (int k = 0; k < 4; k++) begin
      taken_slot = taken_slot | ({4{first[k]}} & {pick[k].slot[3:2], 2'(k)});
      taken_kind = taken_kind | ({3{first[k]}} & pick[k].kind);
      taken_target = taken_target | ({TARGET_W{first[k]}} & pick[k].target);
    end
  end

  assign taken = |pick_taken;

  // Queue entry. A block that misses again after its own fill is queued
  // without a lookup instead of waiting for a second fill.
  logic queue_miss;

  assign queue_miss = !l2_hit & !c_context.refill;

  always_comb begin
    entry = '0;
    entry.line = c_line;
    entry.start_slot = c_context.address[SLOT_W-1:0];
    entry.end_slot = taken ? taken_slot : 4'd15;
    entry.taken = taken;
    entry.taken_type = taken ? taken_kind : BR_NONE;
    entry.miss = queue_miss;
    for (int k = 0; k < 4; k++) begin
      entry.way[k].hit = pick_branch[k];
      entry.way[k].slot_high = pick_branch[k] ? pick[k].slot[3:2] : 2'd0;
      entry.way[k].kind = pick_branch[k] ? pick[k].kind : BR_NONE;
      entry.way[k].counter = c_context.counters[k];
    end
    entry.source = l2_hit ? SRC_L2 : (queue_miss ? SRC_MISS : SRC_NONE);
    entry.first = c_context.first;
    entry.refill = c_context.refill;
  end

  assign entry_valid = c_valid & c_live;

  // L2d: resume and refill
  logic d_live;
  logic [PC_W-1:0] next_address;

  assign next_address = (taken & (taken_kind != BR_RETURN)) ? {c_context.address[PC_W-1:TARGET_W], taken_target} : {c_line + 1'b1, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_live <= 1'b0;
      refill_valid <= '0;
    end else begin
      d_live <= c_valid & c_live & !kill & !queue_miss;
      refill_valid <= {4{c_valid}} & pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    resume_address <= next_address;
    resume_use_ras <= taken & (taken_kind == BR_RETURN);
    resume_push <= taken & (taken_kind == BR_CALL);
    resume_pop <= taken & (taken_kind == BR_RETURN);
    resume_line <= c_line;
    resume_slot <= taken_slot;
    resume_next_line <= c_line + 1'b1;
    resume_shift <= taken ? (taken_kind == BR_COND) : (|pick_conditional);
    resume_shift_in <= taken;
  end

  assign resume_valid = d_live;

  // Refill entries, gated with the L2c stage
  logic refill_clk;
  btb_entry_t [3:0] refill_hold;
  logic [TAG_W-1:0] refill_tag;

  bpu_clock_gate u_refill_gate (
    .clk       (clk),
    .enable    (c_valid),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_hold <= pick;
    refill_set <= c_line[7:0];
    refill_tag <= c_line[20:8];
  end

  // The L1 entry keeps the L2 entry's branch but takes the L1 tag
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      refill_entry[k] = refill_hold[k];
      refill_entry[k].valid = 1'b1;
      refill_entry[k].tag = refill_tag;
    end
  end

endmodule
