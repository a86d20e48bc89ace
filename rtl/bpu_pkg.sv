// Field layouts shared by the units and the ports
package bpu_pkg;

  localparam int LINE_W = 42;
  localparam int SLOT_W = 4;
  localparam int PC_W = 46;
  localparam int HIST_W = 14;
  localparam int RAS_PTR_W = 4;
  localparam int RAS_DEPTH = 16;
  localparam int EPOCH_W = 3;
  localparam int TARGET_W = 43;
  localparam int TAG_W = 13;
  localparam int COUNTER_INDEX_W = 13;
  localparam int SCAN_CHAINS = 20;

  // Branch types
  localparam logic [2:0] BR_NONE = 3'd0;
  localparam logic [2:0] BR_COND = 3'd1;
  localparam logic [2:0] BR_JUMP = 3'd2;
  localparam logic [2:0] BR_CALL = 3'd3;
  localparam logic [2:0] BR_RETURN = 3'd4;

  // Queue entry sources
  localparam logic [1:0] SRC_L1 = 2'd0;
  localparam logic [1:0] SRC_L2 = 2'd1;
  localparam logic [1:0] SRC_MISS = 2'd2;
  localparam logic [1:0] SRC_NONE = 2'd3;

  // Per-way checkpoint in a queue entry
  typedef struct packed {
    logic [1:0] counter;
    logic [2:0] kind;
    logic [1:0] slot_high;
    logic hit;
  } way_info_t;

  // Queue entry (112 bits)
  typedef struct packed {
    logic refill;
    logic first;
    logic [1:0] source;
    way_info_t [3:0] way;
    logic [HIST_W-1:0] history;
    logic [RAS_PTR_W-1:0] ras_ptr;
    logic [EPOCH_W-1:0] epoch;
    logic miss;
    logic [2:0] taken_type;
    logic taken;
    logic [SLOT_W-1:0] end_slot;
    logic [SLOT_W-1:0] start_slot;
    logic [LINE_W-1:0] line;
  } queue_entry_t;

  // Fill beat (96 bits)
  typedef struct packed {
    logic [EPOCH_W-1:0] epoch;
    logic last;
    logic [TARGET_W-1:0] target;
    logic [2:0] kind;
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
  } fill_beat_t;

  // Redirect (64 bits)
  typedef struct packed {
    logic [RAS_PTR_W-1:0] ras_ptr;
    logic [HIST_W-1:0] history;
    logic [PC_W-1:0] target;
  } redirect_t;

  // Training record (128 bits)
  typedef struct packed {
    logic [13:0] reserved;
    logic mispredict;
    logic hit;
    logic [1:0] counter;
    logic [HIST_W-1:0] history;
    logic taken;
    logic [2:0] kind;
    logic [PC_W-1:0] target;
    logic [PC_W-1:0] pc;
  } train_t;

  // L2 prefetch request (48 bits)
  typedef struct packed {
    logic [5:0] sequence_number;
    logic [LINE_W-1:0] line;
  } l2_request_t;

  // BTB entry, one branch (64 bits, L1 and L2 alike)
  typedef struct packed {
    logic [TARGET_W-1:0] target;
    logic [2:0] kind;
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
    logic valid;
  } btb_entry_t;

  // Core-domain configuration
  typedef struct packed {
    logic [3:0] l2_credits;
    logic [4:0] runahead;
    logic prefetch;
    logic predict;
  } config_t;

endpackage
