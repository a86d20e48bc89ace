// Lookup pipeline of the L1 BTB and the direction counters.
// P1 holds the lookup address and sends the set and the hashed counter row to
// the macros. P2 compares the four ways, picks the first taken branch at or
// after the entry slot and loads the next lookup address and the prediction
// register, which P3 writes into the queue. An L1 miss stops P1 and hands the
// block to the L2 pipeline, which resumes the lookup.
module bpu_lookup
  import bpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  config_t                     cfg,
  input  logic                        init_busy,

  // Redirect port
  input  logic                        be_redirect_valid,
  input  logic [63:0]                 be_redirect_data,

  // Queue write
  input  logic [5:0]                  ftq_free,
  output logic                        ftq_wr_valid,
  output queue_entry_t                ftq_wr_entry,
  output logic                        ftq_flush,

  // L1 macros through the arbiter
  output logic                        lookup_req,
  output logic [7:0]                  lookup_set,
  output logic [7:0]                  lookup_row,
  input  logic                        lookup_grant,
  input  logic [3:0][63:0]            btb_rdata,
  input  logic [3:0][63:0]            counter_rdata,

  // L2 pipeline
  output logic                        l2_start,
  output logic [PC_W-1:0]             l2_start_address,
  output logic                        l2_start_first,
  output logic                        l2_start_refill,
  output logic [3:0][1:0]             l2_start_counters,
  output logic                        l2_kill,
  input  logic                        l2_entry_valid,
  input  queue_entry_t                l2_entry,
  input  logic                        l2_resume_valid,
  input  logic [PC_W-1:0]             l2_resume_address,
  input  logic                        l2_resume_use_ras,
  input  logic                        l2_resume_push,
  input  logic                        l2_resume_pop,
  input  logic [LINE_W-1:0]           l2_resume_line,
  input  logic [SLOT_W-1:0]           l2_resume_slot,
  input  logic [LINE_W-1:0]           l2_resume_next_line,
  input  logic                        l2_resume_shift,
  input  logic                        l2_resume_shift_in,

  // Wait for the fill of a miss entry
  output logic                        waiting,
  output logic [LINE_W-1:0]           wait_line,
  output logic [EPOCH_W-1:0]          wait_epoch,
  input  logic                        fill_restart,

  // Status events
  output logic                        stat_hit,
  output logic                        stat_miss,
  output logic                        stat_redirect
);

  // Redirect register at the south edge
  logic redirect_valid;
  logic redirect_pending;
  redirect_t redirect;
  logic apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
    end else begin
      redirect_valid <= be_redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (be_redirect_valid & rst_n) begin
      redirect <= redirect_t'(be_redirect_data);
    end
  end

  // A redirect taken during initialization waits for its end. The data
  // register always holds the last one taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_pending <= 1'b0;
    end else if (init_busy & redirect_valid) begin
      redirect_pending <= 1'b1;
    end else if (!init_busy) begin
      redirect_pending <= 1'b0;
    end
  end

  assign apply = !init_busy & (redirect_valid | redirect_pending);
  assign ftq_flush = apply;
  assign l2_kill = apply;
  assign stat_redirect = redirect_valid;

  // Epoch
  logic [EPOCH_W-1:0] epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (redirect_valid) begin
      epoch <= epoch + 1'b1;
    end
  end

  // History and return stack
  logic [HIST_W-1:0] history;
  logic history_shift;
  logic history_shift_in;
  logic [RAS_PTR_W-1:0] ras_pointer;
  logic [PC_W-1:0] ras_top;
  logic ras_push;
  logic ras_pop;
  logic [LINE_W-1:0] ras_push_line;
  logic [SLOT_W-1:0] ras_push_slot;
  logic [LINE_W-1:0] ras_push_next_line;

  bpu_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .repair         (apply),
    .repair_history (redirect.history),
    .shift          (history_shift),
    .shift_in       (history_shift_in),
    .history        (history)
  );

  bpu_ras u_ras (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (ras_push),
    .push_line      (ras_push_line),
    .push_slot      (ras_push_slot),
    .push_next_line (ras_push_next_line),
    .pop            (ras_pop),
    .repair         (apply),
    .repair_pointer (redirect.ras_ptr),
    .pointer        (ras_pointer),
    .top            (ras_top)
  );

  // Pipeline registers
  logic [PC_W-1:0] lookup_address;
  logic p1_valid;
  logic p1_first;
  logic p1_refill;
  logic p1_issue;

  logic p2_valid;
  logic p2_lookup;
  logic p2_first;
  logic p2_refill;
  logic [PC_W-1:0] p2_address;

  logic pr_valid;
  queue_entry_t pr_entry;

  logic [SLOT_W-1:0] wait_slot;
  logic restart;

  // Queue room: ftq_free counts every write up to the last cycle, so a lookup
  // starts only with room beyond the blocks in P2 and P3. A block in the L2
  // pipeline needs no term, since no lookup starts while it is there.
  logic [1:0] in_flight;
  logic room;

  assign in_flight = {1'b0, p2_valid} + {1'b0, pr_valid};
  assign room = ftq_free > {4'd0, in_flight};

  // P1: set and counter row
  logic [LINE_W-1:0] p1_line;
  logic [7:0] row_plain;
  logic [7:0] row_shifted;
  logic p2_shift_zero;

  assign p1_line = lookup_address[PC_W-1:SLOT_W];
  assign lookup_set = p1_line[7:0];
  assign lookup_req = p1_valid & room & cfg.predict;
  assign p1_issue = p1_valid & room & (lookup_grant | !cfg.predict);

  // The block in P1 must hash with the history after the block in P2. When
  // the P2 block holds a conditional branch and is not taken, that history is
  // shifted by a zero. Otherwise it is unchanged or P1 is cancelled. Both rows
  // are formed from flops and the late P2 signal picks one at the macro pins.
  assign row_plain = p1_line[12:5] ^ history[12:5];
  assign row_shifted = p1_line[12:5] ^ history[11:4];
  assign lookup_row = p2_shift_zero ? row_shifted : row_plain;

  // P2: way compare
  logic [LINE_W-1:0] p2_line;
  logic [LINE_W-1:0] p2_next_line;
  logic [15:0] slot_mask;
  logic [4:0] counter_column;
  logic [3:0] way_hit;
  logic [3:0] way_branch;
  logic [3:0] way_taken;
  logic [3:0] way_conditional;
  logic [3:0] way_call;
  logic [3:0] way_return;
  logic [3:0][1:0] way_slot_high;
  logic [3:0][2:0] way_kind;
  logic [3:0][TARGET_W-1:0] way_target;
  logic [3:0][1:0] way_counter;

  assign p2_line = p2_address[PC_W-1:SLOT_W];
  assign counter_column = p2_line[4:0] ^ history[4:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_mask[i] = i >= int'(p2_address[SLOT_W-1:0]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_way
    bpu_way #(
      .WAY (2'(k))
    ) u_way (
      .btb_rdata      (btb_rdata[k]),
      .counter_rdata  (counter_rdata[k]),
      .tag            (p2_line[20:8]),
      .counter_column (counter_column),
      .slot_mask      (slot_mask),
      .way_hit        (way_hit[k]),
      .branch_hit     (way_branch[k]),
      .taken          (way_taken[k]),
      .conditional    (way_conditional[k]),
      .is_call        (way_call[k]),
      .is_return      (way_return[k]),
      .slot_high      (way_slot_high[k]),
      .kind           (way_kind[k]),
      .target         (way_target[k]),
      .counter        (way_counter[k])
    );
  end

  // First taken branch: way k wins when no other taken way has a lower slot.
  // The slot of way j is {slot_high, j}, so pairwise compares need no adder.
  logic [3:0] first;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first[k] = way_taken[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && way_taken[j] && ({way_slot_high[j], 2'(j)} < {way_slot_high[k], 2'(k)})) begin
          first[k] = 1'b0;
        end
      end
    end
  end

  logic p2_active;
  logic p2_hit;
  logic p2_miss;
  logic p2_taken;
  logic conditional_seen;
  logic taken_conditional;
  logic taken_call;
  logic taken_return;
  logic [SLOT_W-1:0] taken_slot;
  logic [2:0] taken_kind;
  logic [TARGET_W-1:0] taken_target;
  logic [PC_W-1:0] taken_address;

  always_comb begin
    taken_slot = '0;
    taken_kind = '0;
    taken_target = '0;
    for (int k = 0; k < 4; k++) begin
      taken_slot = taken_slot | ({4{first[k]}} & {way_slot_high[k], 2'(k)});
      taken_kind = taken_kind | ({3{first[k]}} & way_kind[k]);
      taken_target = taken_target | ({TARGET_W{first[k]}} & way_target[k]);
    end
  end

  assign p2_active = p2_valid & p2_lookup;
  assign p2_hit = p2_active & (|way_hit);
  assign p2_miss = p2_active & !(|way_hit);
  assign p2_taken = p2_active & (|way_taken);
  assign conditional_seen = |way_conditional;
  assign taken_conditional = |(first & way_conditional);
  assign taken_call = |(first & way_call);
  assign taken_return = |(first & way_return);
  assign p2_shift_zero = p2_active & conditional_seen;
  assign taken_address = taken_return ? ras_top : {p2_address[PC_W-1:TARGET_W], taken_target};

  // Next lookup address
  logic [PC_W-1:0] sequential_address;

  assign sequential_address = {p1_line + 1'b1, 4'd0};
  assign restart = fill_restart & waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_refill <= 1'b0;
    end else if (apply) begin
      p1_valid <= 1'b1;
      p1_first <= 1'b1;
      p1_refill <= 1'b0;
    end else if (l2_resume_valid) begin
      p1_valid <= 1'b1;
      p1_first <= 1'b0;
      p1_refill <= 1'b0;
    end else if (restart) begin
      p1_valid <= 1'b1;
      p1_first <= 1'b0;
      p1_refill <= 1'b1;
    end else if (p2_miss) begin
      p1_valid <= 1'b0;
    end else if (p2_taken | p1_issue) begin
      p1_first <= 1'b0;
      p1_refill <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      lookup_address <= redirect.target;
    end else if (l2_resume_valid) begin
      lookup_address <= l2_resume_use_ras ? ras_top : l2_resume_address;
    end else if (restart) begin
      lookup_address <= {wait_line, wait_slot};
    end else if (p2_taken) begin
      lookup_address <= taken_address;
    end else if (p1_issue) begin
      lookup_address <= sequential_address;
    end
  end

  // P1 to P2
  logic cancel;

  assign cancel = apply | l2_resume_valid | restart | p2_miss | p2_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_issue & !cancel;
    end
  end

  always_ff @(posedge clk) begin
    p2_address <= lookup_address;
    p2_next_line <= sequential_address[PC_W-1:SLOT_W];
    p2_lookup <= cfg.predict;
    p2_first <= p1_first;
    p2_refill <= p1_refill;
  end

  // History and return stack updates
  always_comb begin
    history_shift = 1'b0;
    history_shift_in = 1'b0;
    if (l2_resume_valid) begin
      history_shift = l2_resume_shift;
      history_shift_in = l2_resume_shift_in;
    end else if (p2_taken) begin
      history_shift = taken_conditional;
      history_shift_in = 1'b1;
    end else if (p2_hit) begin
      history_shift = conditional_seen;
    end
  end

  assign ras_push = !apply & (l2_resume_valid ? l2_resume_push : p2_taken & taken_call);
  assign ras_pop = !apply & (l2_resume_valid ? l2_resume_pop : p2_taken & taken_return);
  assign ras_push_line = l2_resume_valid ? l2_resume_line : p2_line;
  assign ras_push_slot = l2_resume_valid ? l2_resume_slot : taken_slot;
  assign ras_push_next_line = l2_resume_valid ? l2_resume_next_line : p2_next_line;

  // Queue entry of the P2 block
  queue_entry_t p2_entry;

  always_comb begin
    p2_entry.line = p2_line;
    p2_entry.start_slot = p2_address[SLOT_W-1:0];
    p2_entry.end_slot = p2_taken ? taken_slot : 4'd15;
    p2_entry.taken = p2_taken;
    p2_entry.taken_type = p2_taken ? taken_kind : BR_NONE;
    p2_entry.miss = 1'b0;
    p2_entry.epoch = epoch;
    p2_entry.ras_ptr = ras_pointer;
    p2_entry.history = history;
    for (int k = 0; k < 4; k++) begin
      p2_entry.way[k].hit = p2_lookup & way_branch[k];
      p2_entry.way[k].slot_high = (p2_lookup & way_branch[k]) ? way_slot_high[k] : 2'd0;
      p2_entry.way[k].kind = (p2_lookup & way_branch[k]) ? way_kind[k] : BR_NONE;
      p2_entry.way[k].counter = p2_lookup ? way_counter[k] : 2'd0;
    end
    p2_entry.source = p2_lookup ? SRC_L1 : SRC_NONE;
    p2_entry.first = p2_first;
    p2_entry.refill = p2_refill;
  end

  // The L2 pipeline runs only while lookups wait, so history, stack pointer
  // and epoch are still those of its block
  queue_entry_t l2_entry_full;

  always_comb begin
    l2_entry_full = l2_entry;
    l2_entry_full.epoch = epoch;
    l2_entry_full.ras_ptr = ras_pointer;
    l2_entry_full.history = history;
  end

  // P3: prediction register
  logic l2_load;

  assign l2_load = l2_entry_valid & !apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
    end else begin
      pr_valid <= !apply & ((p2_valid & !p2_miss) | l2_entry_valid);
    end
  end

  always_ff @(posedge clk) begin
    pr_entry <= l2_entry_valid ? l2_entry_full : p2_entry;
  end

  assign ftq_wr_valid = pr_valid & !apply;
  assign ftq_wr_entry = pr_entry;
  assign stat_hit = ftq_wr_valid & (pr_entry.source == SRC_L1);
  assign stat_miss = ftq_wr_valid & pr_entry.miss;

  // Start of the L2 lookup
  assign l2_start = p2_miss & !apply;
  assign l2_start_address = p2_address;
  assign l2_start_first = p2_first;
  assign l2_start_refill = p2_refill;
  assign l2_start_counters = way_counter;

  // Wait for the fill of a miss entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (apply | restart) begin
      waiting <= 1'b0;
    end else if (l2_load & l2_entry.miss) begin
      waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_load & l2_entry.miss) begin
      wait_line <= l2_entry.line;
      wait_slot <= l2_entry.start_slot;
      wait_epoch <= epoch;
    end
  end

endmodule
