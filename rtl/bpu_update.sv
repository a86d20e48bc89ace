// Update queue for resolved branches.
// A training record is registered at the south edge and, if it changes the
// predictor, queued one cycle later as one operation: a counter step, done by
// the arbiter as a read-modify-write of one counter row, or a BTB insert,
// written as a fill beat would be. Records that change nothing are dropped.
// Above half full after being full, the queue may take lookup cycles.
module bpu_update
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_busy,

  // Training port
  input  logic                be_train_valid,
  output logic                be_train_ready,
  input  logic [127:0]        be_train_data,

  // Operation at the head, to the arbiter
  output logic                insert_req,
  output logic [LINE_W-1:0]   insert_line,
  output logic [SLOT_W-1:0]   insert_slot,
  output logic [2:0]          insert_kind,
  output logic [TARGET_W-1:0] insert_target,
  output logic                counter_req,
  output logic [1:0]          counter_bank,
  output logic [7:0]          counter_row,
  output logic [4:0]          counter_column,
  output logic                counter_taken,
  input  logic                update_done,
  output logic                update_steal
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic insert;
    logic taken;
    logic [COUNTER_INDEX_W-1:0] index;
    logic [LINE_W-1:0] line;
    logic [SLOT_W-1:0] slot;
    logic [2:0] kind;
    logic [TARGET_W-1:0] target;
  } operation_t;

  // Input register
  logic accept;
  logic record_valid;
  train_t record;

  assign accept = be_train_valid & be_train_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      record <= train_t'(be_train_data);
    end
  end

  // Decode: the record's way is the slot's low bits, pc[1:0]
  logic [LINE_W-1:0] record_line;
  logic record_conditional;
  logic counter_step;
  logic btb_insert;
  logic push;
  operation_t operation;

  assign record_line = record.pc[PC_W-1:SLOT_W];
  assign record_conditional = record.kind == BR_COND;
  assign counter_step = record_conditional & record.hit & !(record.taken & (record.counter == 2'd3)) & !(!record.taken & (record.counter == 2'd0));
  assign btb_insert = record.mispredict & record.taken & (!record.hit | !record_conditional);
  assign push = record_valid & (counter_step | btb_insert);

  assign operation.insert = btb_insert;
  assign operation.taken = record.taken;
  assign operation.index = record_line[COUNTER_INDEX_W-1:0] ^ record.history[COUNTER_INDEX_W-1:0];
  assign operation.line = record_line;
  assign operation.slot = record.pc[SLOT_W-1:0];
  assign operation.kind = record.kind;
  assign operation.target = record.target[TARGET_W-1:0];

  // Queue
  operation_t queue [DEPTH];
  logic [DEPTH-1:0] queue_clk;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] held_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 3'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[i])
    );

    operation_t stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= operation;
    end

    assign queue[i] = stored;
  end

  // The input register counts as held, so that a record taken while ready is
  // high always finds a queue entry
  assign count_next = count + {3'd0, push} - {3'd0, update_done};
  assign held_next = count_next + {3'd0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      be_train_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, update_done};
      count <= count_next;
      be_train_ready <= !init_busy & (held_next < 4'(DEPTH));
    end
  end

  // Lookup cycles are taken from full until half full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_steal <= 1'b0;
    end else if (count_next == 4'(DEPTH)) begin
      update_steal <= 1'b1;
    end else if (count_next <= 4'(DEPTH / 2)) begin
      update_steal <= 1'b0;
    end
  end

  // Head operation
  operation_t head;

  assign head = queue[read_pointer];
  assign insert_req = (count != 4'd0) & head.insert;
  assign counter_req = (count != 4'd0) & !head.insert;
  assign insert_line = head.line;
  assign insert_slot = head.slot;
  assign insert_kind = head.kind;
  assign insert_target = head.target;
  assign counter_bank = head.slot[1:0];
  assign counter_row = head.index[12:5];
  assign counter_column = head.index[4:0];
  assign counter_taken = head.taken;

endmodule
