// Tag compare and counter select of one L1 BTB way
module bpu_way
  import bpu_pkg::*;
#(
  parameter logic [1:0] WAY = 2'd0
) (
  input  logic [63:0]         btb_rdata,
  input  logic [63:0]         counter_rdata,
  input  logic [TAG_W-1:0]    tag,
  input  logic [4:0]          counter_column,
  input  logic [15:0]         slot_mask,
  output logic                way_hit,
  output logic                branch_hit,
  output logic                taken,
  output logic                conditional,
  output logic                is_call,
  output logic                is_return,
  output logic [1:0]          slot_high,
  output logic [2:0]          kind,
  output logic [TARGET_W-1:0] target,
  output logic [1:0]          counter
);

  btb_entry_t entry;
  logic [31:0][1:0] counter_row;
  logic [3:0] way_slot_mask;
  logic real_branch;
  logic unconditional;

  assign entry = btb_entry_t'(btb_rdata);
  assign counter_row = counter_rdata;

  // Slots of this way are WAY, WAY + 4, WAY + 8 and WAY + 12
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      way_slot_mask[i] = slot_mask[4 * i + int'(WAY)];
    end
  end

  assign way_hit = entry.valid & (entry.tag == tag);
  assign slot_high = entry.slot[3:2];
  assign kind = entry.kind;
  assign target = entry.target;
  assign counter = counter_row[counter_column];

  // Types 0 and 5 to 7 are no branch
  assign real_branch = (entry.kind != BR_NONE) & (entry.kind <= BR_RETURN);
  assign branch_hit = way_hit & real_branch & way_slot_mask[entry.slot[3:2]];

  assign conditional = branch_hit & (entry.kind == BR_COND);
  assign is_call = entry.kind == BR_CALL;
  assign is_return = entry.kind == BR_RETURN;
  assign unconditional = (entry.kind == BR_JUMP) | is_call | is_return;
  assign taken = branch_hit & (unconditional | ((entry.kind == BR_COND) & counter[1]));

endmodule
