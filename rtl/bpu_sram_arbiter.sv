// Port arbiter of the sixteen macros.
// After reset it writes every row of every macro (L1 and L2 entries invalid,
// counters weakly not taken). Then, in the L1 group, an L2 refill owns the BTB
// ways and lookups come before fill and update writes. In the L2 group, L2
// lookups come before the read of a fill or insert. A read-modify-write (a
// counter step or an L2 write) always writes in the cycle after its read.
module bpu_sram_arbiter
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  init_busy,

  // L1 lookup
  input  logic                  lookup_req,
  input  logic [7:0]            lookup_set,
  input  logic [7:0]            lookup_row,
  output logic                  lookup_grant,

  // L2 lookup
  input  logic                  l2_req,
  input  logic [7:0]            l2_row,
  output logic                  l2_grant,

  // L1 refill from the L2 pipeline
  input  logic [3:0]            refill_valid,
  input  logic [7:0]            refill_set,
  input  btb_entry_t [3:0]      refill_entry,

  // Fill beat
  input  logic                  fill_req,
  input  logic [LINE_W-1:0]     fill_line,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic [2:0]            fill_kind,
  input  logic [TARGET_W-1:0]   fill_target,
  input  logic                  fill_full,
  output logic                  fill_done,

  // Update operation
  input  logic                  insert_req,
  input  logic [LINE_W-1:0]     insert_line,
  input  logic [SLOT_W-1:0]     insert_slot,
  input  logic [2:0]            insert_kind,
  input  logic [TARGET_W-1:0]   insert_target,
  input  logic                  counter_req,
  input  logic [1:0]            counter_bank,
  input  logic [7:0]            counter_row,
  input  logic [4:0]            counter_column,
  input  logic                  counter_taken,
  input  logic                  update_steal,
  output logic                  update_done,

  // L1 BTB macros
  output logic [3:0]            btb_ce,
  output logic [3:0]            btb_we,
  output logic [3:0][7:0]       btb_addr,
  output logic [3:0][63:0]      btb_wdata,

  // Counter macros
  output logic [3:0]            counter_ce,
  output logic [3:0]            counter_we,
  output logic [3:0][7:0]       counter_addr,
  output logic [3:0][63:0]      counter_wdata,
  input  logic [3:0][63:0]      counter_rdata,

  // L2 BTB macros
  output logic [7:0]            l2_ce,
  output logic [7:0]            l2_we,
  output logic [7:0][7:0]       l2_addr,
  output logic [7:0][127:0]     l2_wdata,
  input  logic [7:0][127:0]     l2_rdata
);

  // Initialization sweep
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      init_busy <= init_row != 8'd255;
    end
  end

  // Write phases of read-modify-writes in progress
  logic counter_write;
  logic [1:0] counter_write_bank;
  logic [7:0] counter_write_row;
  logic [4:0] counter_write_column;
  logic counter_write_taken;

  logic l2_write;
  logic [2:0] l2_write_way;
  logic [7:0] l2_write_row;
  logic l2_write_half;
  btb_entry_t l2_write_entry;

  // BTB write: a fill beat, else an insert from the update queue. A beat of
  // type 0 marks a block without branches and goes to way 0 of both levels.
  logic write_req;
  logic [LINE_W-1:0] write_line;
  logic [SLOT_W-1:0] write_slot;
  logic [2:0] write_kind;
  logic [TARGET_W-1:0] write_target;
  logic [2:0] write_way;
  btb_entry_t write_l1_entry;
  btb_entry_t write_l2_entry;

  assign write_req = fill_req | insert_req;
  assign write_line = fill_req ? fill_line : insert_line;
  assign write_slot = fill_req ? fill_slot : insert_slot;
  assign write_kind = fill_req ? fill_kind : insert_kind;
  assign write_target = fill_req ? fill_target : insert_target;
  assign write_way = (write_kind == BR_NONE) ? 3'd0 : write_slot[2:0];

  assign write_l1_entry.valid = 1'b1;
  assign write_l1_entry.tag = write_line[20:8];
  assign write_l1_entry.slot = write_slot;
  assign write_l1_entry.kind = write_kind;
  assign write_l1_entry.target = write_target;

  assign write_l2_entry.valid = 1'b1;
  assign write_l2_entry.tag = write_line[21:9];
  assign write_l2_entry.slot = write_slot;
  assign write_l2_entry.kind = write_kind;
  assign write_l2_entry.target = write_target;

  // Taking lookup cycles: a full fill buffer takes every cycle that the L2
  // macros allow. A full update queue takes one operation, then leaves the
  // lookup as many cycles as the operation held the counters or BTB ways.
  logic [1:0] steal_wait;
  logic l2_free;
  logic fill_steal;
  logic update_steal_now;
  logic refill;

  assign refill = |refill_valid;
  assign l2_free = !init_busy & !l2_write & !l2_req;
  assign fill_steal = fill_full & l2_free;
  assign update_steal_now = update_steal & (steal_wait == 2'd0) & (insert_req ? (!fill_req & !refill & l2_free) : (counter_req & !counter_write));

  // Grants
  logic btb_free;
  logic write_go;
  logic counter_go;

  assign lookup_grant = !init_busy & lookup_req & !refill & !counter_write & !fill_steal & !update_steal_now;
  assign btb_free = !init_busy & !refill & !lookup_grant;
  assign write_go = write_req & btb_free & l2_free;
  assign counter_go = counter_req & !init_busy & !counter_write & !lookup_grant;
  assign l2_grant = !init_busy & l2_req & !l2_write;
  assign fill_done = write_go & fill_req;
  assign update_done = (write_go & !fill_req) | counter_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_wait <= '0;
    end else if (update_steal_now) begin
      steal_wait <= insert_req ? 2'd1 : 2'd3;
    end else if (steal_wait != 2'd0) begin
      steal_wait <= steal_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_write <= 1'b0;
      l2_write <= 1'b0;
    end else begin
      counter_write <= counter_go;
      l2_write <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_go) begin
      counter_write_bank <= counter_bank;
      counter_write_row <= counter_row;
      counter_write_column <= counter_column;
      counter_write_taken <= counter_taken;
    end
    if (write_go) begin
      l2_write_way <= write_way;
      l2_write_row <= write_line[8:1];
      l2_write_half <= write_line[0];
      l2_write_entry <= write_l2_entry;
    end
  end

  // L1 BTB ways
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      btb_ce[k] = 1'b0;
      btb_we[k] = 1'b0;
      btb_addr[k] = lookup_set;
      btb_wdata[k] = write_l1_entry;
      if (init_busy) begin
        btb_ce[k] = 1'b1;
        btb_we[k] = 1'b1;
        btb_addr[k] = init_row;
        btb_wdata[k] = '0;
      end else if (refill_valid[k]) begin
        btb_ce[k] = 1'b1;
        btb_we[k] = 1'b1;
        btb_addr[k] = refill_set;
        btb_wdata[k] = refill_entry[k];
      end else if (lookup_grant) begin
        btb_ce[k] = 1'b1;
      end else if (write_go && (write_way[1:0] == 2'(k))) begin
        btb_ce[k] = 1'b1;
        btb_we[k] = 1'b1;
        btb_addr[k] = write_line[7:0];
      end
    end
  end

  // Counter banks. The step is taken from the row as read, so that it
  // saturates whatever other updates did since the prediction.
  logic [3:0][31:0][1:0] counter_old;
  logic [3:0][31:0][1:0] counter_new;

  always_comb begin
    counter_old = counter_rdata;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) begin
        counter_new[k][i] = counter_old[k][i];
        if (5'(i) == counter_write_column) begin
          if (counter_write_taken) begin
            counter_new[k][i] = {counter_old[k][i][1] | counter_old[k][i][0], counter_old[k][i][1] | !counter_old[k][i][0]};
          end else begin
            counter_new[k][i] = {counter_old[k][i][1] & counter_old[k][i][0], counter_old[k][i][1] & !counter_old[k][i][0]};
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      counter_ce[k] = 1'b0;
      counter_we[k] = 1'b0;
      counter_addr[k] = lookup_row;
      counter_wdata[k] = counter_new[k];
      if (init_busy) begin
        counter_ce[k] = 1'b1;
        counter_we[k] = 1'b1;
        counter_addr[k] = init_row;
        counter_wdata[k] = {32{2'b01}};
      end else if (counter_write && (counter_write_bank == 2'(k))) begin
        counter_ce[k] = 1'b1;
        counter_we[k] = 1'b1;
        counter_addr[k] = counter_write_row;
      end else if (lookup_grant) begin
        counter_ce[k] = 1'b1;
      end else if (counter_go && (counter_bank == 2'(k))) begin
        counter_ce[k] = 1'b1;
        counter_addr[k] = counter_row;
      end
    end
  end

  // L2 ways, whose write keeps the other set's half of the row as read
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      l2_ce[j] = 1'b0;
      l2_we[j] = 1'b0;
      l2_addr[j] = l2_row;
      l2_wdata[j] = l2_write_half ? {l2_write_entry, l2_rdata[j][63:0]} : {l2_rdata[j][127:64], l2_write_entry};
      if (init_busy) begin
        l2_ce[j] = 1'b1;
        l2_we[j] = 1'b1;
        l2_addr[j] = init_row;
        l2_wdata[j] = '0;
      end else if (l2_write && (l2_write_way == 3'(j))) begin
        l2_ce[j] = 1'b1;
        l2_we[j] = 1'b1;
        l2_addr[j] = l2_write_row;
      end else if (l2_grant) begin
        l2_ce[j] = 1'b1;
      end else if (write_go && (write_way == 3'(j))) begin
        l2_ce[j] = 1'b1;
        l2_addr[j] = write_line[8:1];
      end
    end
  end

endmodule
